ulm_top through placement
=========================

The top is placed around the eight partitions, each taken as its placed
abstract (LEF from ``write_abstract_lef``) and its SS timing model (Liberty
from ``write_timing_model``, ideal clocks, written from the SDC without
``set_driving_cell``). The partitions stand in a row on the south edge, with
each frame bank's SRAM pair north of its partition, the crossbar band between
them, and the host stream and AHB-Lite pins at the centre of the north edge.
Slack is at SS with 5% OCV, the SDC's uncertainties, ideal clocks and
placement parasitics. It covers the top's own paths and the partitions'
pins, not the paths inside the partitions.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 1307.232 x 170.100 um
   * - partition outline
     - 158.544 x 67.230 um
   * - channel between partitions
     - 4.320 um (4.320 um at the west and east edges)
   * - cells synthesized
     - 26,603 (7,506 flops with a scan twin)
   * - cells placed, the top's own
     - 37,775 (37,759 logic, 16 SRAMs), 6,346 um2 without taps
   * - buffers from repair_design
     - 3,609

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS (ps)
     - setup TNS (ps)
     - failing
     - hold WNS (ps)
   * - core_clk
     - -790.1
     - -72,357.6
     - 982
     - -6.7
   * - hclk
     - -296.1
     - -9,423.4
     - 32
     - 20.1
   * - pN_rx_symclk0 (each port)
     - 393.3
     - 0
     - 0
     - -9.1
   * - pN_rx_symclk1 (each port)
     - 390.4
     - 0
     - 0
     - -9.0
   * - pN_tx_symclk (each port)
     - 173.3
     - 0
     - 0
     - 113.0

The worst setup paths end on the partitions' ``core_rst_n``. The outer
reset stage of the west half (``gen_reset[0].u_outer``) reaches
``u_port0/core_rst_n`` at 814.4 ps, and the partition's model asks for 837.8 ps
of setup at that pin, so the path misses by 790.1 ps. Even a flop beside the
partition would miss while the pin needs more than the 577 ps that its 311 ps
input budget leaves. The hclk misses are the register answer
(``u_ahb_regs.answer_rdata`` into ``hrdata``), which the SDC still times as a
synchronous core_clk to hclk path. Hold misses are input ports with a minimum
delay of 0, before any hold repair.

.. image:: ulm_top_place.png
