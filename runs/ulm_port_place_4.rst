ulm_port placement after the second RTL revision
================================================

This run places the RTL of commit 9400bc4 with the flow of commit f8bf3a6:
the RX queue at 128 words (set from the credit loop, see the specification's
*RX queue*), INIT numbering, the NAC repeated once, the next frame chosen a
cycle ahead, a two-step credit check and registered event pulses. The command
was ``make place report checks LEVEL=ulm_port``.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``ulm_port_place_3``)
     - after
   * - cells after synthesis
     - 19,172
     - 25,873
   * - placed_cells
     - 20,189
     - 27,179
   * - scan flops
     -
     - 12,023
   * - starting utilization
     - 54.1%
     - 53.9%
   * - core_clk setup WNS
     - -8.9 ps (6 failing)
     - +13.5 ps (0 failing)
   * - tx_symclk setup WNS
     - +205.3 ps
     - +203.6 ps
   * - rx_symclk0 / rx_symclk1 setup WNS
     - +387.6 / +384.8 ps
     - +371.1 / +370.6 ps
   * - hold WNS (before the tree and repair)
     - -6.8 ps
     - -6.7 ps
   * - SLVT share
     - 0.8%
     - 0.0%

The deepest core_clk path is now 18 levels. The worst paths run from the
deskew stage into the elastic buffer's read address (15 levels, +13.5 ps),
the replay buffer's free walker into its owed-word count, and the frame
lookup into the TX word counter. The sync reset from ``core_rst_n`` reaches
the RX queue's head select in 9 levels with +28 ps, so the partition's
timing view asks for ``core_rst_n`` about 470 ps before the edge at SS
(838 ps in the views of the first placement, which had no setup repair).

The floorplan check passes: utilization at the start 53.9%, macros one R0
and one MY facing each other across the channel, keep-outs, pin sides and
order, every flop a scan flop, nothing above M6.

The added 7,000 cells are the 128-word queue's flops and its AND-OR read
mux. The placed count is over the estimate of 22,000 at every ``EB_DEPTH``;
the specification's *Sizing* gives the decision.

.. image:: ulm_port_place_4.png
