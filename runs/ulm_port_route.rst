ulm_port clock trees, global and detailed route
===============================================

This run takes the partition of runs/ulm_port_place_4.rst, with its scan
chains stitched (stage ``6_stitch``), through the clock trees, scan-shift hold
repair, global route and detailed route. The command was
``make final gds views`` (``make grt`` first) in ``build/ulm_port``; the
stages and their scripts are:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - ``7_cts``
     - flow/common/cts.tcl
     - clock muxes beside their pins, trees, SRAM clocks on the register
       tree, SDC again with propagated clocks, setup and hold repair at SS
       and FF, detailed placement
   * - ``7_shift``
     - flow/common/shift_hold.tcl
     - the shift SDC with ``scan_en`` free: its buffer tree, hold repair
   * - ``8_grt``
     - flow/common/grt.tcl
     - global route on M2 to M6, repair on its parasitics, incremental
       route, antenna check
   * - ``9_route``
     - flow/common/route.tcl
     - detailed route, filler cells
   * - ``final``
     - flow/common/final.tcl
     - final.odb, final.def, final.v, final.spef (OpenRCX with the kit's
       rules) and the timing at both corners

Slack is at SS for setup and at SS and FF for hold, with 5% OCV and the
SDC's uncertainties, propagated clocks, and the port budgets against the
registers' mean clock arrival. Hold repair keeps a margin of 6 ps.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion at SS, late (ps)
     - skew (ps)
     - target
   * - ``core_clk``
     - 11,271
     - 332.2 to 403.8
     - 71.6
     - 205 ps, skew within the 100 ps over top and partitions
   * - ``tx_symclk``
     - 84
     - 113.4 to 122.2 (66 TX port flops 113.4 to 121.0)
     - 8.8
     - 350 ps and 80 ps; port flops 250 ps
   * - ``rx_symclk0``
     - 337
     - 208.1 to 220.7
     - 12.6
     - 350 ps and 80 ps
   * - ``rx_symclk1``
     - 337
     - 193.1 to 212.5
     - 19.4
     - 350 ps and 80 ps

These are the figures at global route. The symbol clocks meet their targets.
The core clock does not: the tree builder balances the free registers
against the branches behind the 175 clock gates with six delay buffers, and
the gated branches have six levels below the mux. runs/ulm_port_cts.rst
compares the settings that were tried.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup WNS without scan ports (ps)
     - hold WNS (ps)
     - hold WNS without scan ports (ps)
     - placed cells
     - utilization
   * - ``7_cts``
     - -715.1 (``scan_in[5]``)
     - -6.7 (``core_rst_n``)
     - -89.8 (``scan_out[7]``)
     - -2.6
     - 38,601
     - 64.6%
   * - ``8_grt``
     - -703.9 (``scan_in[7]``)
     - +5.3 (core_clk)
     - -80.7 (``scan_out[7]``)
     - +5.7
     - 40,951
     - 66.8%

At global route the symbol clocks have +81.6 ps (tx, the port flop to
``rmmi_tx1_ctrl[3]``) and +184 ps (rx, the RMMI inputs) of setup slack.

Five paths fail by constraint. The functional SDC times ``scan_in*`` and
``scan_out*`` against the mean ``core_clk`` arrival, but chains 5, 6 and 7
run on ``rx_symclk0``, ``rx_symclk1`` and ``tx_symclk``. Their ends are then
paths between asynchronous clocks, which no repair can meet:

.. code-block:: text

     -703.9 scan_in[7] -> rmmi_tx0_ctrl[2]$_SDFF_PN0_/SI
     -687.7 scan_in[5] -> u_rx0_buffer.g_entry[6].value[35]$_DFF_P_/SI
     -682.4 scan_in[6] -> u_rx1_buffer.wr_pos[1]$_SDFFCE_PN0P_/SI
     -362.5 u_rx0_buffer.wr_pos[0]$_SDFFCE_PN0P_/QN -> scan_out[5]
     -285.1 rmmi_tx1_data[27]$_SDFF_PN0_/QN -> scan_out[7]
      -80.7 rmmi_tx1_data[27]$_SDFF_PN0_/QN -> scan_out[7]   (hold)

Each of these ports needs its chain's clock in the functional SDC.

Repair
------

The tool's own lines:

.. code-block:: text

   7_cts    [INFO RSZ-0046] Found 6059 endpoints with hold violations.
            [INFO RSZ-0032] Inserted 8393 hold buffers.
   7_shift  [INFO RSZ-0038] Inserted 526 buffers in 1 nets.
            [INFO RSZ-0046] Found 933 endpoints with hold violations.
            [INFO RSZ-0032] Inserted 1098 hold buffers.
   8_grt    [INFO RSZ-0094] Found 92 endpoints with setup violations.
            [WARNING RSZ-0062] Unable to repair all setup violations.
            [INFO RSZ-0046] Found 710 endpoints with hold violations.
            [INFO RSZ-0032] Inserted 714 hold buffers.
            [INFO ANT-0002] Found 0 net violations.

Most hold buffers sit on scan links. SDFHx1 keeps its SI hold checks with
``scan_en`` at 0, and the chains, ordered by location, join neighbours on
different leaves of the tree. Before stitching the same tree needed 1,401.
The 526 buffers are ``scan_en``'s tree, which placement left unbuffered
because the functional SDC holds the net constant. In shift, scan_clk
reaches each domain through its mux, so the paths between domains get a
hold check there; the worst was -130.8 ps, from the TX read position into
its synchronizer.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              283310        127669           45.06%             0 /  0 /  0
   M3              443121        215152           48.55%             0 /  0 /  0
   M4              342758        144194           42.07%             0 /  0 /  0
   M5              340693         70943           20.82%             0 /  0 /  0
   M6              234514         51539           21.98%             0 /  0 /  0
   Total          1644396        609497           37.07%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 447028 um

No overflow; the congestion report (``8_grt_congestion_final.rpt``) is
empty. With setup met but for the five scan ports and hold met, the run went
on to detailed routing.

Detailed route
--------------

The first detailed route stopped in its first iteration at six pins of the
mirrored SRAM ``u_replay.u_ram0.u_ram``, on its channel edge:

.. code-block:: text

   Failed to find a path between pin u_replay.u_ram0.u_ram/rd_out[1] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_replay.u_ram0.rdata\[1\] in worker of routeBox ( 123690 31920 ) ( 127680 35910 ).
       Completing 70% with 8070 violations.

The pins are 24 nm squares on M4 at the macro's edge; the 2 um keep-out
beside them holds no cell and no supply wire. A second route that let vias
from M5 land inside the M4 pins stopped at pin access instead:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_replay.u_ram0.u_ram/rd_out[0] (fakeram_256x64).
   [ERROR DRT-0073] No access point for u_replay.u_ram1.u_ram/rd_out[0] (fakeram_256x64).

The unmirrored SRAM has its pin edge on an M5 track, and the mirrored one
22 nm off it, because the floorplan snaps both to the site grid. The third
route (the present ``route.tcl``) moves the mirrored SRAM by that remainder
before routing:

.. code-block:: text

   route: u_replay.u_ram0.u_ram moved -0.022 um onto the M5 tracks
   #macroValidViaAp       = 278
   #macroNoAp             = 0

The third route passed the pins and went on converging:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18461.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 60% with 10384 violations.

The lasting fix belongs in the floorplan, which should place the mirrored
SRAM with its pin edge on an M5 track; the move in ``route.tcl`` then finds
nothing to do. The third route was stopped in its first optimization
iteration, when the whole flow was started again from synthesis.

Routed run on the frozen RTL
----------------------------

The flow then ran from synthesis with the RTL of commit bca65fc (words
outside a frame flagged as bad), the per-chain scan constraints of commit
12ba07d and 8 threads: ``make final gds views LEVEL=ulm_port``. Its detailed
route converged in four iterations (32 minutes):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18050.
   [INFO DRT-0199]   Number of violations = 2552.
   [INFO DRT-0199]   Number of violations = 116.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 356668 um.

Filling then stopped with ``[ERROR DPL-0050] No fillers found for LVTN``:
each threshold flavour has its own implant layer and the flow named only the
RVT fillers, so the routed database was lost. ``route.tcl`` now takes every
named filler in each flavour of the synthesis (144,936 fillers) and saves the
routed database before filling; the route was run again with the same result.

Timing of ``final`` at SS (setup) and SS and FF (hold), with parasitics
extracted by OpenRCX and propagated clocks:

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - insertion (ps)
     - skew (ps)
   * - ``core_clk``
     - -20.2 (14 endpoints)
     - -156.8
     - -8.1 (3 endpoints)
     - 313.6 to 389.5 (budget 205)
     - 76.0
   * - ``tx_symclk``
     - +68.4
     - 0
     - +8.1
     - 101.5 to 108.7 (port flops to 106.6)
     - 7.2
   * - ``rx_symclk0``
     - +197.5
     - 0
     - +4.0
     - 205.5 to 211.9
     - 6.4
   * - ``rx_symclk1``
     - +176.9
     - 0
     - +6.9
     - 184.6 to 204.3
     - 19.7

Every failing setup path starts at ``core_rx_ready``, whose budget puts it
311 ps into the cycle, and ends at the RX queue's head select or the
``core_rx_data`` register:

.. code-block:: text

   -20.2 core_rx_ready -> u_dl_rx.u_queue.head_select[4]$_SDFFE_PP0P_/D
   -13.4 core_rx_ready -> core_rx_data[50]$_DFFE_PP_/D

These paths met at global route (+5.7 ps); the extracted wires of the
ready's fan-out to 128 head-select registers cost 26 ps. A register on the
ready inside the partition, with one more word of skid in the RX queue's
output, would take them off the port; in this pass they stand as misses.
The partition holds 41,399 cells after the tree and repair (13,608 of them
clock and hold buffers), 67.2% of the core.

.. image:: ulm_port_final.png

The picture is the routed partition (``final.png``, reduced with ImageMagick
``convert -resize 900x -colors 64``).

Global route picture
--------------------

.. image:: ulm_port_route.png

The picture is the global-routed partition (``8_grt.png``, reduced with
ImageMagick ``convert -resize 900x -colors 64``).
