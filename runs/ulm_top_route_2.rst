ulm_top routed on the partition's routed views
==============================================

This run takes the top from synthesis to a routed, filled and streamed layout
on the views of the routed partition (``build/views``: LEF abstract and SS,
TT and FF Liberty written from ``build/ulm_port/final.odb`` with its
extracted parasitics, each corner in a session of its own). The RTL is the
frozen one (bca65fc). The flow scripts are those of commits 311db6d
(pass-through nets kept from repair, a ``test_mode`` tree, tap balancing)
and 4d5021a (six router passes). It ran in a checkout of its own with
8 threads:

.. code-block:: text

   make stitch LEVEL=ulm_top
   make final gds LEVEL=ulm_top            # stopped in 9_route after 13 passes, see below
   make -o build/ulm_top/8_grt.odb final gds LEVEL=ulm_top

Synthesis to the stitched netlist took 11 minutes, the clock tree stage
21 minutes and global route with its repair 5 minutes.

Placement
---------

With the routed views the placed top has one failing setup endpoint at
-1.3 ps and 22 hold misses (worst -6.7 ps) on ideal clocks, as with the
placed views (-0.8 ps). The die is 1511.136 x 180.630 um and placement
holds 40,106 cells and 16 SRAMs.

Pass-through nets
-----------------

``flow/ulm_top/pass_through.tcl`` marks the 1,208 nets from a ``pN_`` pin
straight into a partition pin as dont_touch before each repair, and stops the
stage if such a pin reaches anything else. Global route of the repaired top
then had no overflow, against 47,931 in the integration run:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3818105        692034           18.13%             0 /  0 /  0
   M3             4714143        278788            5.91%             0 /  0 /  0
   M4             3532650        398547           11.28%             0 /  0 /  0
   M6             2543410        187625            7.38%             0 /  0 /  0
   Total         20620711       1636971            7.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1041952 um

Clock trees
-----------

``test_mode`` now gets the same tile tree as ``scan_en`` (10 leaf and
6 branch buffers). The top's registers are balanced to the middle of the
partition's latency range from its view (270.7 to 365.6 ps at SS, so
318.2 ps), and a balancing ``BUFx2`` is counted as 20 ps, the delay measured
in the chains of the previous run, where 14 ps had overshot every tap by
about 40%.

.. code-block:: text

   cts: taps from 537.0 to 776.2 ps, 489 delay buffers added
   cts: taps from 710.7 to 771.4 ps, 112 delay buffers added
   cts: mean core_clk arrival at SS, top registers 768.6 ps, partition registers 712.4 ps (318.2 inside)
   cts: 604 BUFx2_ASAP7_75t_L added for balance
   clock: core_clk SS top registers 9898, 747.4 to 821.7 ps; partition pins 452.1 to 454.7 ps (+270.7 to 365.6 inside); skew 98.9 ps, insertion 821.7 ps

Without balancing delay the trunk reaches the partition pins at 394 ps, and
the tap trees end between 490 and 615 ps. One late tap at 776 ps set every
other tap's delay. The tap trees themselves were measured on ``7_cts.odb``
(arrival at each tap's input and the mean of its registers): slice taps of
120 sinks have 88 to 104 ps below the tap, taps of 200 to 480 sinks 183 to
200 ps, and the clock gates with taps of their own 155 to 215 ps. The late
tap is late ahead of its input. At global route the first buffer of a
balancing chain on ``core_clk_tap_18``, which drives 38 loads and 138.7 fF
across one partition's width, reads 223 ps including its wire:

.. code-block:: text

    38  138.7   77.4   98.6  407.2 ^ core_clk_tap_18/Y (BUFx16f_ASAP7_75t_L)
     1    0.7   26.4  223.1  630.3 ^ core_clk_delay_8/Y (BUFx2_ASAP7_75t_L)

So the slice feed nets, one buffer at each trunk end driving every tap,
gate tap and chain head of that slice, are the next thing to split. The
partition's own latency (up to 365.6 ps against its 205 ps share) then
keeps the chip's insertion near 700 ps even with the top balanced to it.

Timing after the tree and at global route
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
   * - 7_cts (placement parasitics)
     - -113.7
     - -5,737
     - -49.1
     - 48,943
   * - 8_grt (global-route parasitics)
     - -151.2
     - -42,878
     - -77.0
     - 51,829

Hold repair stopped at its cap in the tree stage (2,974 buffers,
RSZ-0060) and added 2,888 more at global route. The worst setup paths end
at partition inputs (``u_port2/reg_addr[0]``, -151.2 ps: launched at
870 ps by a top register, with about 530 ps of repeated wire to the
partition, captured at a partition pin clocked at 403 ps) and at the
crossbar's credit and data stages. The worst hold misses at FF are the
crossbar registers that capture partition outputs
(``u_crossbar.gen_port[4].rx_data[22]``, -77.0 ps); 400 endpoints were
listed.

Detailed route
--------------

The first route, capped at 24 passes, levelled off: 1,464 violations after
the first optimisation pass, 475 after the fourth, 343 after the tenth, and
320 after the thirteenth, whose pass took 18 minutes. It was stopped
there, two hours in. The route stage now stops after six passes and leaves
the rest to the DRC report.

With six passes the route ended at 416 violations (1,464 after the first
pass, 445 after the fifth):

.. code-block:: text

   181 Short, 151 Metal Spacing, 48 Lef58EolKeepOut, 33 Lef58CutSpacingTable, 3 Lef58SpacingEndOfLine
   210 on M6, 170 on M5, 33 on V5, 3 on M4

All but one lie in the 10 um channels between the two SRAMs of a frame store
bank, whose pin edges face each other there (x near 91 and 101, 279 and 289,
467 and 477, 656 and 666, 844 and 854, 1032 and 1043, 1221 and 1231, 1409 and
1419 um, y from 100 to 140 um), for example:

.. code-block:: text

   violation type: Short
   	srcs: net:u_frame_store.gen_bank\[6\].u_bank.gen_sram\[0\].u_sram.rdata\[22\] net:u_frame_store.gen_bank\[6\].u_bank.gen_sram\[0\].u_sram.rdata\[24\]
   	bbox = (1221.3600, 104.9490) - (1221.3840, 105.0370) on Layer M5

Both SRAMs of a bank bring their pins to that channel, and their
escapes meet there on M5 and M6. The partition's two SRAMs face each other
across the same 10 um and route clean; why the banks do not was not
examined. The bank channel is the next floorplan change (wider, or the pair
turned back to back); it has not been tried.

Final views
-----------

The first ``final`` read its own SPEF back with more than 1,000 warnings of
this kind, and put every partition clock pin at 179.9 ps:

.. code-block:: text

   [WARNING STA-1652] build/ulm_top/final_SS.spef line 4630552, pin scan_en_leaf_21:546 not found.

The tree stage names each buffer's output net after the buffer, so an inner
node of the net (``scan_en_leaf_21:546``) reads as a pin of the instance,
and the net loses its parasitics. ``final.tcl`` now gives such nets a suffix
(786 nets). After that the extracted top reads 445.9 to 508.4 ps at the
partition pins and 697.6 to 866.1 ps at the top's registers (SS), with
core_clk setup at -127.4 ps. The netlist is now written without fillers:
with 4.3 million of them it was 183 MB, and flat timing had not finished one
corner in 20 minutes. Both changes were run on this database (the netlist by
the same ``write_verilog`` in a session of its own, since sign-off was
already reading ``final.odb``).

Own scripts
-----------

``make clock_tree`` over both levels, routed and extracted, at SS with the
late derate:

.. code-block:: text

   core_clk                 100082    697.6    907.4    209.8      595      100  u_port4/u_dl_rx.u_queue.g_entry[72].stored[14]$_DFF_P_/CLK
   p0_tx_symclk                 84    101.3    108.5      7.2      350       80  u_port0/u_tx_fifo.rd_pos[3]$_SDFF_PN0_/CLK
   p0_rx_symclk0               337    205.2    211.6      6.4      350       80  u_port0/u_rx0_reset.meta$_DFF_PN0_/CLK
   p0_rx_symclk1               337    184.1    203.8     19.7      350       80  u_port0/u_rx1_buffer.g_entry[5].value[11]$_DFF_P_/CLK
   p0_tx_symclk TX port flops     66    101.3    106.3      5.1      250        -  u_port0/rmmi_tx1_data[29]$_SDFF_PN0_/CLK

The symbol clocks of all eight ports meet their limits; core_clk misses both
insertion and skew. ``make flat_timing`` (both netlists, each partition's
SPEF by instance):

.. code-block:: text

   flat_timing: FAIL func SS: FAIL setup -127.4 ps, 1229 failing, hold -54.6 ps, 203 failing;
     func FF: FAIL hold -74.6 ps, 1809 failing; shift SS: FAIL setup 5701.2 ps, 0 failing,
     hold -598.3 ps, 2467 failing; shift FF: FAIL hold -453.6 ps, 2735 failing

The partition has a shift-mode hold stage (``7_shift``) and the top has none
yet, which the shift-mode hold misses show. Utilization, channels and SLVT
pass (54.08%, 4.428 um, 4.1% SLVT at the top and 0.7% flat).

The scan shift simulation through the routed netlists of both levels
(``scripts/scan/scan_sim.sh`` on ``final.odb``) passes:
``scan_sim: PASS 72 chains, 2319 shift cycles, longest chain 2255``.

Sign-off
--------

``signoff run signoff/ulm_top.toml`` on this layout (patience 3), as it
stood at commit 95d76e9 of the configuration. Failing items by class, with
the tool's lines:

Structure (mended in the configuration since):

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 180 s
           fail unread_input: 29 unread inputs not listed under [[allow]] what = "unread_input": haddr[12], haddr[13], haddr[14], haddr[15], haddr[16] and 24 more

The register block decodes ``haddr[11:8]`` and ``haddr[6:2]`` of a 4 KB
window and ignores ``htrans[0]``, ``hburst`` and ``hprot``. These 29 inputs
are now listed under ``[[allow]]`` with that reason.

Crossings (mended in the configuration since):

.. code-block:: text

   FAIL  crossings    3 of 5 items passed, 1464 s
           fail unlisted/func: 522 crossings with no [[crossing]] entry: u_ahb_regs.acknowledge (core_clk) to u_ahb_regs.u_acknowledge_sync.stage[0][0] (hclk), ...
           fail synchroniser/p*_phy_hibern8_ack: p0_phy_hibern8_ack reaches u_port0.phy_hibern8_ack, which is no flip-flop, ...

The AHB-Lite handshake (request and acknowledge synchronizers, the held
request fields and the held read data) is now listed, and the PHY status
pins are listed as ``other``, since their synchronizers sit inside the
partition and pass its own crossings check. ``signoff run --only
structure,crossings`` with the new configuration on the same files:
``PASS structure 7 of 7``, ``PASS crossings 8 of 8``.

DRC, on 578 of the die's 2,888 windows, all at the SRAM pair channels that
the router left dirty:

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 6883 s
           fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (467.96, 103.85) in ulm_top, ...
           fail rule/M6.AUX.3: 70 of 'M6 may not bend' at (854.68, 99.03) in ulm_top, ...
           fail rule/M6.S.1: 74 of 'Min. vertical spacing between M6 : 32nm' at (656.33, 98.94) in ulm_top, ...
           fail rule/V5.S.1-2-3: 18 of 'Min. spacing between V5 : 33nm' at (656.32, 103.41) in ulm_top, ...

LVS:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 7679 s
           fail shorts: 102 shorts: p0_rmmi_tx0_ctrl[1] to p0_rmmi_tx0_ctrl[2] to p0_rmmi_tx0_ctrl[3], p0_rmmi_tx1_ctrl[0] to p0_rmmi_tx1_ctrl[1] to p0_rmmi_tx1_ctrl[2] to p0_rmmi_tx1_ctrl[3], ...

Synthesis merged the equal control flag registers of the TX lanes, so the
partition's netlist drives ``rmmi_tx0_ctrl[3:1]`` from one net and
``rmmi_tx1_ctrl[3:0]`` from another (``assign rmmi_tx0_ctrl[2] =
rmmi_tx0_ctrl[1];``). Inside the partition that passes, but at the top each
port is a net of its own, and the partition joins them. Each output port of
the partition needs a driver of its own, for example a buffer per port in
the partition's ECO stage; that has not been done.

Timing, electrical and parasitics:

.. code-block:: text

   FAIL  slack        32 of 45 items passed, 8114 s
           fail setup/func/SS: -0.12739 ns (at least 0), u_host_if.pointer[4]$_SDFFE_PN0P_/QN to u_crossbar.gen_port[7].u_rx_queue.gen_spare[2].u_gate.u_icg/ENA; 778 of 22825 endpoints miss
           fail hold/func/FF: -0.074629 ns (at least 0), u_crossbar.gen_port[4].u_rx_queue.gen_spare[1].entry[22]$_DFF_P_/QN to u_crossbar.gen_port[4].u_rx_queue.main_data[24]$_DFF_P_/SI; 1739 of 22801 endpoints miss
           fail removal/shift/SS: -0.13839 ns (at least 0), hresetn to u_handshake_reset_sync.meta$_DFF_PN0_/RESETN; 4 of 6 endpoints miss
           fail hold/shift/SS: -0.59834 ns (at least 0), u_ahb_regs.held_wdata[1]$_DFFE_PP_/QN to u_ahb_regs.irq_enable[1]$_SDFFE_PN0P_/D; 494 of 20866 endpoints miss
           fail output_hold/shift/SS: -0.51771 ns (at least 0), hrdata[20]$_DFFE_PP_/QN to hrdata[20]; 35 of 409 endpoints miss
   FAIL  electrical   6 of 13 items passed, 8108 s
           fail slew/func/SS: 378 pins over; worst core_clk_delay_0/A 0.4663 ns (at most 0.32), core_clk_delay_8/A 0.4575 ns (at most 0.32)
           fail slew/func/FF: 227 pins over; worst u_crossbar.gen_port[4].u_rx_queue.gen_spare[2].entry[1]$_DFF_P_/SE 0.4801 ns (at most 0.32)
           fail port_buffers: 1236 ports meet logic with no buffer or pad between: core_rst_n, haddr[0], haddr[10], haddr[1], haddr[8] and 1231 more
   FAIL  parasitics   0 of 3 items passed, 8112 s
           fail SS: 1232 of 54710 loaded nets have no or partial parasitics (unrouted or open?): p0_phy_gear[0], p0_phy_gear[1], p0_phy_gear[2], p0_phy_hibern8_ack, p0_phy_hibern8_req and 1227 more

Sign-off's setup and functional hold agree with flat timing to the
picosecond at SS (-127.4 and -54.6 ps). Shift-mode hold is unrepaired at the
top, and ``hresetn`` reaches the handshake's reset synchronizer in shift mode
without a budget that the tree meets. The slew misses sit on the first
balancing buffers behind the slice feed nets and on the scan enable leaves
of one crossbar port. The nets without parasitics are the pass-through
nets: the partition abuts the die edge, its pin lies under the top's pin,
and the router draws no wire. Grid, power, placement, corners, design,
bench, coverage, gatesim, equiv, rtl and mutants pass.

Next for the top, in order: a buffer per output port of the partition
(LVS), a shift-mode hold stage and port buffers at the top, split slice feed
nets for the taps, the partition's own core tree (``CORE_TREE=own``) and new
views, and a wider channel between the SRAMs of a bank.

``make clock_slew`` on the final layouts of both levels, six sessions (func
and shift at SS, TT and FF), passes because no SDC limits clock slew; it
reports the worst of 165,848 tree pins at 466.3 ps (SS), 456.4 ps (TT) and
454.3 ps (FF), each at ``core_clk_delay_0/A``, the first balancing buffer
behind a slice feed net.

Not finished
------------

The whole run started at 11:10 and was still in its timing audits three and
a half hours later. By then lock, size, design, structure, equiv, bench,
coverage, gatesim, rtl, crossings, mutants, placement, drc, lvs,
electrical, parasitics, slack, corners, grid and power had reported; routing,
IR, clocks, sdc, constrained, exceptions, goals and record had not, and there
is no report.json. The IR sum over both levels (``make ir_sum``) needs that
report and has not run. DRC took most of the first two hours, on 578 of the
die's 2,888 windows.
