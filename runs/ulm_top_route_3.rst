ulm_top with a shift-mode stage, its taps at the trunk and wider bank channels
=============================================================================

This run rebuilds the top from synthesis on the views of the partition's
second ECO round (runs/ulm_port_eco.rst), whose TX control outputs now have
a net each. The RTL is the frozen one (bca65fc); the flow is that of commits
3f77035, fca0a02 and a00efb8. It ran in ``build/ulm_top`` of the main
checkout with eight threads (``make final gds LEVEL=ulm_top``), beside the
partition's whole sign-off run.

Causes found on the previous layout
-----------------------------------

The previous top (runs/ulm_top_route_2.rst) was read again with OpenSTA on its
final netlist and SPEF, one mode and corner a session.

Shift-mode hold, -598.3 ps. Of the 355 failing endpoints at the top level,
most are in the hclk domain or between hclk and core_clk registers, for
example ``u_ahb_regs.held_wdata[0]`` (hclk) into ``u_ahb_regs.irq_enable[0]``
(core_clk), -594.1 ps. In shift both roots select ``scan_clk``, and the two
trees differ by 700 ps:

.. code-block:: text

   launch   scan_clk -> AND2 -> AO21 (hclk mux) -> clkbuf_0_top_hclk -> ...            156.5 ps
   capture  scan_clk -> AND2 -> AO21 (core mux) -> core_clk_tap_10 ... _18 -> delay chain
            -> core_clk_tap_26 -> ...                                                 860.5 ps

The AHB-Lite outputs (``hrdata``, ``hreadyout``, ``hresp``, -515 ps) miss for
the same reason against the mean scan clock arrival, and ``hresetn`` and
``core_rst_n`` missed removal (-140.8 ps) at their synchronizers.

Skew among the core clock's taps. The tree builder had placed 25 register
taps, which are the roots of its trees, at the middle of their registers, up
to 170 um from the trunk end that feeds them. One feed net per slice then
reached 31 to 38 loads across a partition's width, and its routed wire put
70 to 190 ps ahead of different taps (``core_clk_tap_15`` to
``core_clk_delay_82``: 173.5 ps), which the balancing, done on placement
estimates, did not see. The worst setup path of that layout shows the
result: a gated capture branch 177 ps earlier than its launch register.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - where
   * - shift-mode stage ``7_shift`` between ``7_cts`` and ``8_grt``: a delay
       line of ``BUFx2`` on the scan input of the hclk mux, sized in two
       passes from the mean shift arrival of the hclk and core_clk
       registers; ``repair_design`` with ``scan_en`` switching; hold repair
       in shift (10% buffer cap); delay ahead of any reset synchronizer pin
       that still misses removal. Setup repair after it keeps its buffers.
     - flow/ulm_top/shift_hold.tcl, global_route.tcl, backend.mk
   * - register taps moved back beside their trunk end after the tree
       builder; each drives one wire to its tree
     - flow/ulm_top/cts.tcl
   * - a soft placement blockage of 30 x 6 um above each partition's
       ``core_clk`` pin, lifted in the tree stage, so that the taps and their
       delay lines find room
     - flow/ulm_top/floorplan.tcl, config.mk
   * - channels between a bank's two SRAMs 16 um instead of 10
     - flow/ulm_top/config.mk

The shift stage first read the functional SDC too (through the stage loader),
whose exceptions on the reset ports hid their removal checks; it now reads
the shift SDC alone. The taps' blockages were first hard and made the well
taps inside them illegal (DPL-0033), and were first centred on the
partition rather than on its ``core_clk`` pin, which lies 13 um from the
partition's west edge.

Trial on the previous views
---------------------------

The changes were tried first in a scratch checkout on the previous
partition views, four threads, to global route:

.. list-table::
   :header-rows: 1

   * - run
     - shift hold before and after the shift stage
     - taps before balancing (SS)
     - 8_grt setup WNS / TNS (ps)
     - 8_grt hold WNS (ps)
     - 8_grt core_clk at the top's registers (SS)
   * - previous layout
     - (no stage)
     - 530.9 to 744.8 ps
     - -151.2 / -42,878
     - -77.0
     - 779.4 to 899.9 ps, skew 171.5 ps
   * - trial, shift stage and tap room
     - -184.9 to +6.0 ps (4,428 buffers); hclk 200.7 to 853.6 ps in shift
       with 35 delay buffers, core_clk registers at 854.5 ps
     - 530.9 to 744.8 ps
     - -122.7 / -30,131
     - -59.4
     - 750.1 to 867.1 ps, skew 173.1 ps
   * - trial, taps moved back as well
     - (same stage)
     - 537.6 to 689.3 ps
     - stopped before global route
     -
     -

The room alone changed nothing at the taps, since the tree builder moved them
anyway; moving them back narrowed the taps' spread before balancing from
214 to 152 ps and the balancing buffers from 459 to 318.

This run
--------

.. image:: ulm_top_route_3.png
   :alt: routed top, reduced from final.png with ImageMagick convert -resize 1400x -colors 64


Synthesis to the stitched netlist took 9 minutes, the tree stage 19, the
shift stage 5, global route with its repair 6, the detailed route 69 (six
passes), the hand-off 8 and the stream 9: two hours and six minutes in all.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - notes
   * - 7_cts (placement parasitics)
     - -116.5
     - -3,075
     - -82.1
     - 25 taps moved back (farthest 137.2 um); taps 537.6 to 689.3 ps
       before balancing, 319 balancing buffers (604 before); hold repair
       stopped at its cap (RSZ-0060)
   * - 7_shift (shift SDC alone)
     - 
     - 
     - -190.8 to +6.0 (shift)
     - 33 delay buffers on the hclk mux's scan input (hclk registers 200.7
       to 816.5 ps in shift, core_clk registers 816.4 ps); 3,548 hold
       buffers on 2,271 endpoints; every reset synchronizer meets removal
   * - 8_grt (global-route parasitics)
     - -200.5
     - -7,205
     - -23.5
     - no overflow; the setup repair on placement parasitics left 83 of
       205 endpoints
   * - final (extracted, OpenROAD)
     - -118.3
     - -43,300
     - -37.7
     - core_clk at the top's registers 612.7 to 765.1 ps (SS), at the
       partition pins 331.8 to 439.8 ps

Against the previous layout, global route ended with a worse worst path but a
sixth of the total negative slack, and hold at global route went from -77.0 to
-23.5 ps.

The detailed route ended at 451 violations after six passes (13,405, 2,209,
1,435, 584, 519, 486, 451), against 416 before. They lie where they lay: at
the pin edges of each bank's two SRAMs, now 16 um apart (x near 88 and 104
um for bank 0, and so on), on M6 (152 metal spacing, 48 shorts) and M5 (128
shorts, 72 end-of-line keep-outs), with 37 cut spacings on V5. So the width of
the channel was not the cause; the escapes from a column of pins on M4 to M5
and M6 at the SRAM's edge are. The partition's pair, with the same SRAM,
routes clean, and the difference between the two has still not been found.

Own scripts on the final files
------------------------------

``make clock_tree`` over both levels, routed and extracted, at SS with the
late derate:

.. code-block:: text

   core_clk                 100082    612.7    834.5    221.8      595      100  u_port4/u_dl_rx.u_queue.g_entry[48].stored[13]$_DFF_P_/CLK
   p0_tx_symclk                 84     99.5    106.8      7.4      350       80  u_port0/u_tx_fifo.rd_pos[3]$_SDFF_PN0_/CLK
   p0_rx_symclk0               337    201.7    208.0      6.3      350       80  u_port0/u_rx0_buffer.g_entry[0].value[31]$_DFF_P_/CLK
   clock_tree: FAIL SS: FAIL core_clk insertion 834.5 ps (limit 595), skew 221.8 ps (limit 100);
     24 symbol clocks, worst insertion 208.0 ps (limit 350), worst skew 20.3 ps (limit 80); TX port flops 104.7 ps (limit 250)

The core clock's insertion came down from 907.4 to 834.5 ps and its skew
went from 209.8 to 221.8 ps. At the partition pins the routed trunk now
spreads over 108 ps (331.8 to 439.8 ps at SS), where the tree stage's
estimate had 2.5 ps; that spread, not the taps, sets most of the skew, and
it is the next thing to read on this layout.

``make flat_timing`` (both netlists, each partition's SPEF by instance):

.. list-table::
   :header-rows: 1

   * - session
     - previous layout
     - this run
   * - func SS setup
     - -127.4 ps, 1,229 failing
     - -147.6 ps, 1,333 failing
   * - func SS hold
     - -54.6 ps, 203 failing
     - -37.7 ps, 26 failing
   * - func FF hold
     - -74.6 ps, 1,809 failing
     - -73.9 ps, 1,417 failing
   * - shift SS hold
     - -598.3 ps, 2,467 failing
     - -353.8 ps, 3,160 failing
   * - shift FF hold
     - -453.6 ps, 2,735 failing
     - -244.8 ps, 3,350 failing

Every symbol clock meets setup and hold flat. In shift the top's own paths
met hold in the shift stage, yet flat timing still fails by 354 ps. The
partition's timing views are written from its functional SDC, so in the top's
shift session a partition has no arcs from ``scan_clk``: the paths between the
top's registers (about 816 ps of scan clock at SS) and the partitions'
(their own ``scan_clk`` tree, a few hundred ps) are not seen there. That is
our reading of the counts; the failing paths have not yet been listed one by
one. The fix would be shift-mode views of the partition for the shift stage,
or delay on the partitions' ``scan_clk`` pins up to the top's shift arrival.

``make clock_slew`` passes, as no SDC limits clock slew: the worst of
165,304 tree pins in the functional mode is 254.2 ps at SS
(``core_clk_tap_12/A``), and of 165,420 in shift 284.9 ps, against 466.3 ps
on the previous layout. ``make utilization slvt`` passes: 54.08% starting
utilization of the partition, channels of 4.428 um between partitions, SLVT
0.2% of the partition's cells, 3.9% of the top's own 49,983 and 0.7% flat.

``make scan_sim LEVEL=ulm_top`` on the final netlists of both levels passes:
72 chains, 2,319 shift cycles, longest chain 2,255. Its first attempt was
stopped by the kernel (Verilator, signal 9) while the whole sign-off run
held most of the memory, and passed when run again.

``make fourstate_netlist`` first failed to compile, because the hand-off
netlists now keep the well taps, for which the script had no model; it now
takes the kit's empty models as well. On the partition's netlist it then
reads 14,496 unknown samples of 25,867 (first ``core_tx_credit``), as before.
The top's netlist was stopped in compilation (7 GB) to leave memory to the
sign-off run, so it was not run on this layout.

Whole sign-off
--------------

``signoff run signoff/ulm_top.toml --record -j 14 --out build/signoff/ulm_top``
started at 19:03 UTC on this layout. The session's first whole run (on the
previous layout, ``-j 4``) had been stopped by the kernel's OOM killer after
50 minutes, with the sign-off process at 36.7 GB beside the partition's
route; the second was stopped by hand, because at ``-j 4`` its DRC windows
(578, about 2 to 4 minutes each) would have taken some six hours. With
``-j 14`` the DRC took 80 minutes. The checks that had reported when this
record was written:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, equiv, bench (39), coverage, gatesim,
       rtl, mutants, placement, crossings, grid, macros, power, corners
     - pass
   * - lvs
     - 92 shorts, all the router's at the SRAM pin edges (bank 7's
       ``rdata`` bits among them, and nets shorted to VDD and VSS); the 102
       TX control shorts of the previous layout are gone
   * - drc
     - 127 markers: M6.AUX.3 50, M6.S.1 60, V5.S.1-2-3 17 (164 before, with
       M5.S.2), 216,149 markers in the 16 rules that stock blocks break too
   * - slack
     - setup -118.3 ps at SS (792 endpoints, ``u_host_if`` pointer to the
       egress spare data); output setup -3.7 ps at ``host_space[17]``; func
       hold -37.7 / -61.3 / -73.9 ps at SS / TT / FF (scan links from the
       host egress into the crossbar); shift hold -45.6 ps at SS (171
       endpoints, ``scan_in[65]`` into the host ingress) and -73.9 ps at FF,
       against -598.3 ps before the shift stage
   * - electrical
     - slew over 320 ps on 168 pins at SS (worst 428.5 ps at a repair wire
       buffer) and 73 at FF; 1,227 ports with no buffer at the port
   * - parasitics
     - 1,232 pass-through nets with no wire, as before

The IR step had written its VDD analysis (``ir/VDD.log``) when this record
was written, before the check's verdict:

.. code-block:: text

   Net              : VDD
   Total power      : 3.10e-01 W
   Worstcase voltage: 6.44e-01 V
   Worstcase IR drop: 5.60e-02 V
   Percentage drop  : 8.00 %

The step then analysed VDD a second time (22:09 to 22:21 UTC), which read
5.85% (0.659 V worst, 41 mV); which of the two the check judges had not been
reported. In the first, the worst nodes are the partitions' supply pins
(0.644 V at ``u_port5``,
``u_port0`` and ``u_port3``), and the worst of the top's own cells is at
4.9% (0.666 V, in the bank row at x 656 um). The top's share is 2%. The
previous layout's whole run never reached this step, so this is the first
measure of the top's grid.
