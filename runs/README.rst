Runs
====

The port partition ``ulm_port`` is built by ``make place`` (Yosys, then OpenROAD
through detailed placement) and judged by ``make checks report``. Slack is at
SS (0.63 V, 100 C) with 5% OCV and the setup and hold uncertainties of the
SDC, with ideal clocks and placement parasitics. The RTL was still changing
between the two runs below, so each run names its synthesized cell count.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - area (um2)
   * - ulm_port_place_1 (21,713 cells synthesized)
     - detailed placement
     - -871.4 (core_clk)
     - -150,916
     - -6.8
     - not routed
     - not routed
     - 10,481 core, 56.4% used
   * - :doc:`ulm_port_place` (19,172 cells synthesized)
     - detailed placement
     - -720.7 (core_clk)
     - -87,024
     - -6.8
     - not routed
     - not routed
     - 10,176 core, 56.9% used
   * - :doc:`ulm_port_place_3` (prefix adders, setup repair)
     - detailed placement
     - -8.9 (core_clk)
     - -19.7
     - -6.6
     - not routed
     - not routed
     - 10,176 core, 55.5% used
   * - :doc:`ulm_port_place_4` (RTL revision 2, 128-word RX queue)
     - detailed placement
     - +13.5 (core_clk)
     - 0
     - -6.7
     - not routed
     - not routed
     - 27,179 placed cells, 55.3% used
   * - :doc:`ulm_top_place` (first top placement)
     - detailed placement
     - -790.1 (core_clk)
     - -72,358
     - -9.1
     - not routed
     - not routed
     - 37,775 top cells placed, die 1307 x 170 um
   * - :doc:`ulm_top_place_2` (top and partition RTL revision 2)
     - detailed placement
     - -98.2 (core_clk)
     - -3,910
     - -9.1
     - not routed
     - not routed
     - 35,859 top cells placed, die 1511 x 181 um
