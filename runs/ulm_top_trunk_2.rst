ulm_top: the routed trunk in the flow (build 10)
================================================

The trial of runs/ulm_top_trunk.rst routed the core clock trunk ahead of the
signals and reached 543.9 ps of insertion at global route, but its detailed
route stopped on a broken trunk net (DRT-0206), and its skew stayed at
116.2 ps. The trunk is now in the flow (commit 86a8467 and the fixes after
it), and build 10 is the top built on it from an empty folder, on partition
build 8's hand-off views (runs/ulm_port_closure_3.rst).

Changes from the trial
----------------------

- The rule doubles the spacing only. A double width (0.064 um) is no legal
  M6 or M7 width, and the router left non-rectangular joints on it ("Rect
  Only" markers on M4 to M7) before it broke one trunk net in its last pass.
- Once the trims are in, every cell on a trunk net is dont_touch and FIRM,
  so that no later repair or legalization moves or resizes a cell under a
  routed wire, and the wires are set FIXED up to global route (the detailed
  route lays them again, see below). ``global_connect`` passes over
  dont_touch cells (ODB-0383), so the trunk joins the supplies just before.
- The top's taps all came after the partitions' registers (mean 494.7 ps
  against 470.3 ps), and trims only add delay. The partition trunk now starts
  with delay buffers that bring the partitions level with the latest tap on
  placement estimates (two BUFx2, 49.7 ps), and every earlier tap is trimmed
  up to the partitions on the routed trunk.
- The trims are BUFx12f, as many on a tap in each pass as whole 20 ps steps
  are missing. A BUFx2 after a tap drove the tap's whole wire and tree and
  took 46 to 75 ps where 20 were counted, so late taps rose from 48 to 58
  between the trial's passes.
- The partition's views are written without the SDC's derates, so the
  latency inside that they give is taken with the SDC's late derate (5%), and
  each corner's report reads that corner's view. The trial's FF skew of
  138.9 ps had used the SS view; with the FF view it reads about 70 ps.
- A net named like an instance (a port buffer's inner net) lost its
  parasitics in the SPEF round trip that merges the routed trunk into the
  estimates (STA-1652); such nets take a suffix first.
- A top ECO stage (9_eco) trims the taps again on the extracted wires,
  buffers the far loads of routed nets over the slew limit and repairs hold.
- The shift stage's hold repair had stopped at its first step in build 5
  (RSZ-3009 at ``u_port4/phy_hibern8_req``, whose only load is the kept
  strip buffer) and left every shift hold miss unrepaired. Those nets are
  now kept from repair, and the repair ran: 4,068 buffers, shift hold at
  the stage from -197.3 to -136.1 ps (placement estimates).

A trial that put the large clock gates' taps one trunk level up loaded the
half nodes' nets so much that the latest tap came about 90 ps later on
estimates; the taps stay on the slice feed.

Tree stage and global route
---------------------------

SS with the late derate, at the tree stage of build 10. The trunk's stages
to ``u_port0`` were 25.5 and 24.2 ps of delay, then 20.9, 39.1, 56.0, 64.4
and 57.2 ps, and 9.8 ps of wire: 297.1 ps at the pin.

.. code-block:: text

   cts: trim pass 1, taps from 401.0 to 521.3 ps against 517.6 ps (221.8 inside), 114 trims added, 0 taps late
   cts: trim pass 4, taps from 507.8 to 525.3 ps against 517.6 ps (221.8 inside), 0 trims added, 0 taps late
   clock: core_clk SS top registers 9898, 488.8 to 542.3 ps; partition pins 291.4 to 303.1 ps (+184.0 to 259.5 inside); skew 87.2 ps, insertion 562.7 ps
   clock: core_clk FF top registers 9898, 328.4 to 374.5 ps; partition pins 206.4 to 217.9 ps (+124.5 to 181.6 inside); skew 71.1 ps, insertion 399.5 ps

.. list-table::
   :header-rows: 1

   * - run
     - insertion
     - skew
     - setup WNS
     - setup TNS
     - hold WNS
   * - build 5, global route
     - 855.3 ps
     - 181.8 ps
     - -190.5 ps
     - -11,476 ps
     - -45.3 ps
   * - trial, global route
     - 543.9 ps
     - 116.2 ps
     - -92.5 ps
     - -2,365 ps
     - -47.4 ps
   * - build 10, global route
     - 562.7 ps
     - 87.2 ps
     - -131.0 ps
     - -2,763 ps
     - -13.5 ps

The skew that is left is mostly the partition's own: its view gives 184.0 to
259.5 ps inside (derated), 75 ps of spread, against 11.7 ps between the
partition pins.

Detailed route
--------------

The detailed route of build 10 stopped like the trial's, after its third
pass, with violations falling as usual (13,715, 1,797, then 130 during the
third pass):

.. code-block:: text

   [INFO DRT-0180] Post processing.
   [ERROR DRT-0206] checkConnectivity error.

Two reruns of the stage on build 10's global route, one as it was with the
router's output kept and one with the spacing rule taken off the trunk nets
first, stopped at the same place on the same net:

.. code-block:: text

   INSTTERM: (INST/CELL/TERM/NET) core_clk_tap_19 BUFx16f_ASAP7_75t_SL Y core_clk_tap_19_out
   [INFO DRT-0180] Post processing.
   [ERROR DRT-0206] checkConnectivity error.

``core_clk_tap_19_out`` is the top trunk's east end, which feeds three taps
of small clock gates. None of its four cells moved, turned or changed from
the tree stage to global route, and its wire was still fixed, so the router
itself broke it: it repairs a pre-routed net's wires like any other's, fixed
or not. Since commit 12e71f5 the route stage takes the trunk's wires off and
lets the router lay them again along their global routes, with the spacing
rule and the signals; the ECO stage then trims the taps on the extracted
result.

With the trunk laid again, build 10's detailed route ran through with no
violation after its fourth pass (13,303, 1,232, 579, 11, then 0), and the
route stage's pin repair carried two wires at bank 3 on to their SRAM pins
(0.263 and 0.443 um along their tracks).

ECO stage
---------

The ECO stage extracted build 10's routed layout with the vias' resistances
and timed it before any change: setup -89.6 ps (TNS -3,605.7 ps) and hold
-17.3 ps, against -156.8 ps of setup in build 5's sign-off. The trunk came
out slower than at the tree stage: the partition pins at 341.3 to 374.8 ps
against 291.4 to 303.1 ps. The tree stage extracted the trunk alone and
without the vias' resistance (which the technology LEF leaves out and
sign-off counts); the routed layout adds both, and the spread between the
pins (33.5 ps) follows the legs on which the router dropped the spacing rule
(review row 36). The taps' trims then brought the top's registers up to the
late partitions:

.. code-block:: text

   eco: trim pass 1, 70 taps from 510.0 to 567.0 ps against 580.0 ps, 121 trims added, 0 taps late
   eco: trim pass 3, 70 taps from 570.1 to 588.9 ps against 580.0 ps, 0 trims added, 0 taps late
   clock: core_clk SS top registers 9898, 546.9 to 598.4 ps; partition pins 341.3 to 374.8 ps (+184.0 to 259.5 inside); skew 109.0 ps, insertion 634.3 ps

So on the routed layout the core clock misses 595 ps by about 39 ps and
100 ps of skew by 9 ps. The stage then stopped in ``repair_design`` with
``EST-0104 inconsistent parasitics state``, after its new nets had been
estimated one by one; repair_design now runs first, before the trims and the
far-load buffers. Run again that way on build 10's routed database, the
stage's first session ran through in 6 minutes: repair_design inserted one
buffer, 175 trims went in over three passes, two nets got far-load buffers,
and hold repair inserted 246 buffers (564 endpoints), which left on the
session's own timing (extracted wires, the changed nets estimated) setup at
-46.0 ps (TNS -849.5 ps) and hold at +6.0 ps. 3,253 nets were routed again
globally with no overflow. In build 10's folder, with the stages before the ECO kept as they were
(``make -o``), the stage's detailed route then stopped in its first pass:

.. code-block:: text

   INSTTERM: (INST/CELL/TERM/NET) _44622_ AND2x2_ASAP7_75t_L A gen_reset\[1\].u_outer.q
   INSTTERM: (INST/CELL/TERM/NET) wire21096 BUFx16f_ASAP7_75t_R A gen_reset\[1\].u_outer.q
   Error: checkConnectivity break, net haddr[13]
   Segmentation fault

``haddr[13]`` is an input that the register block does not read. The
stage's second attempt broke the same way on ``gen_reset\[0\].u_inner.q``,
``gen_reset\[1\].u_outer.q`` and ``haddr[13]``; the first record of this run
named the brackets in these names as the suspect.

Cause, found on the saved databases: the stage extracted the routed wires in
its repair session and then saved that database for the detailed route.
``extract_parasitics`` rewrites each routed wire in its own order and drops
the router's patch shapes. Decoded with OpenDB's wire decoder, the first
3,000 routed nets carry 3,948 patches in ``9_route.odb`` and none in
``9_eco_grt.odb``, and ``haddr[13]``'s wire, unchanged by the ECO, comes back
as one path with its vias in another order. The detailed route of that
database counted 44,592 violations at a tenth of its first pass and
1,485,070 at eight tenths (the full route's first pass ended with 13,303),
and its connectivity check then broke on nets that the ECO had not touched.
The partition's ECO never had this fault: it extracts in a session of its
own and does not save that session's database. The top's ECO now does the
same (``flow/ulm_top/eco_extract.tcl``, commit 0b5769f); the repair session
reads the SPEF. Run that way on build 10's routed database (a debug folder
beside the build, 6 threads), the repair session gave the same figures as
before, and the detailed route's first pass ended with 4,824 violations and
its second with 234. Its third pass stopped at a pin without access point
(DRT-1231, ``u_ingress.gen_port\[3\].bank_frames_word\[1\]$_SDFF_PN0_/SI``);
the stage's second attempt routed that pin's net and its neighbours' nine
nets again and ended with 0 violations after four passes (4,889, 221, 79,
0) in 28 minutes, one macro pin carried on by the pin repair, and the
stage's database saved. So build 10 now has a complete ECO stage; the
figures of a final stage are those of build 11 below.

The tree stage also extracts the routed trunk in the session that saves
its database (``7_cts.odb``), so the trunk's wires lost their patches there
as well; the route stage lays the trunk again with the signals, which
removes them, and that is a likely part of the DRT-0206 break of the fixed
trunk net above. It was not tested.

Vias' resistance at the tree stage
----------------------------------

The tree stage now sets the kit's via resistances before it extracts the
trunk (a3e66b7). Rebuilt that way (top build 11, same partition views), the
trunk's SPEF has the same resistance on every net as build 10's, to the last
digit, and the tree stage reports the same partition pins (291.4 to
303.1 ps). OpenRCX with these rules takes no resistance from the cut layers,
so neither the tree stage nor the ECO's extraction counts the vias, and the
44 to 72 ps between the tree stage and the routed layout comes from the
routed trunk itself (laid again with the signals, and coupled to them where
the router dropped the spacing rule), not from the vias. The comment in
``cts.tcl`` that names the vias as the cause is wrong on this point.

Next: the spread between the partition legs must be closed at the trunk on
the routed layout (the spacing rule kept on every leg), and the trunk made
faster, or the insertion target stays missed.

Build 11: the top to its final stage
------------------------------------

Build 11 is the top's flow of commit 0b55174 on build 8's partition views
(the partition rebuilt in the release folder gave the same third ECO round,
byte for byte, so its views are build 8's). Its stages up to the stitch were
taken from build 10's folder, whose inputs had not changed; the tree stage
onward ran again, in a folder of its own, at 8 threads, and the results were
then moved into the release folder, where ``make final gds LEVEL=ulm_top``
only streamed the GDS. Two files that stages write beside their databases
are not results that make sees: the stitch stage's ``scan_chains.txt``,
which the tree stage reads and rewrites, and the power grid stage's
``power_sources.toml``, which sign-off reads. The folder put together for
build 11 first lacked both: its tree stage stopped on the missing chain
record, and the first start of its sign-off (``make power_sources`` failed)
was stopped by hand. Both were copied from build 10's folder, whose stages
before the tree are the same; a build from an empty folder writes them
itself.

The tree, shift, global-route and route stages gave build 10's figures
again (tree stage: 562.7 ps of insertion, 87.2 ps of skew; route: 0
violations). The ECO stage, with the extraction in its own session and the
new setup repair:

.. code-block:: text

   worst slack max -89.6          (routed and extracted, before any change)
   eco: trim pass 3, 70 taps from 570.1 to 588.9 ps against 580.0 ps, 0 trims added, 0 taps late
   [INFO RSZ-0094] Found 61 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 9 buffers.
   [INFO RSZ-0051] Resized 82 instances: 14 up, 0 up match, 0 down, 68 VT
   worst slack max -17.4
   [INFO RSZ-0032] Inserted 246 hold buffers.
   eco: 707 cells added, 75 resized
   eco: 3606 nets routed again, with those of 2225 neighbouring cells

Its detailed route stopped at the same pin as build 10's (DRT-1231), and
the second attempt ended with 0 violations (8,539, 302, 113, 4, 0), one SRAM
pin carried on by 0.263 um. The final stage, extracted:

.. code-block:: text

   clock: core_clk SS top registers 9898, 549.3 to 599.5 ps; partition pins 341.7 to 375.2 ps (+184.0 to 259.5 inside); skew 109.0 ps, insertion 634.7 ps
   clock: core_clk FF top registers 9898, 384.8 to 428.8 ps; partition pins 255.2 to 285.2 ps (+124.5 to 181.6 inside); skew 87.2 ps, insertion 466.8 ps
   setup SS: core_clk -15.7 ps (TNS -108.3 ps), path delay +28.6 ps, symbol clocks +22.5 ps and more
   hold SS: core_clk +10.5 ps, hclk +51.8 ps; hold FF: core_clk -10.2 ps, hclk +19.1 ps, symbol clocks +27.4 ps and more

So against build 5's sign-off (setup -156.8 ps, hold -66.3 ps at FF), the
top's own final timing now misses by 15.7 ps of setup and 10.2 ps of hold at
FF, in the core clock only. Insertion and skew stay 634.7 and 109.0 ps
against 595 and 100 ps. The hold miss at FF follows the ECO's own hold
figure (+6.0 ps on estimates for the nets it changed) once those nets are
routed; the ECO repairs hold with a 6 ps margin.

A second ECO round
------------------

The top's ECO took one round, against the partition's three. A second
round on build 11's first-round database (the scripts taking their source
and stage from the environment, commit 8d872cb; run in a debug folder at 6
threads, not in the release folder) found the first round's wires at -15.7
ps of setup and -10.2 ps of hold, as the final stage had:

.. code-block:: text

   eco: trim pass 1, 70 taps from 568.0 to 591.4 ps against 580.4 ps, 2 trims added, 1 taps late
   [INFO RSZ-0094] Found 18 endpoints with setup violations.
   worst slack max -13.3
   [INFO RSZ-0046] Found 130 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 44 hold buffers.
   eco: 121 cells added, 20 resized
   eco: 907 nets routed again, with those of 463 neighbouring cells

Its detailed route ended with 0 violations in its first attempt (2,454,
128, 58, 2, 2, 0), and its final stage read:

.. code-block:: text

   clock: core_clk SS top registers 9898, 549.2 to 599.4 ps; partition pins 341.1 to 374.5 ps (+184.0 to 259.5 inside); skew 108.9 ps, insertion 634.0 ps
   setup SS: core_clk -5.3 ps (TNS -17.4 ps); hold SS: core_clk +24.7 ps; hold FF: core_clk -2.6 ps, hclk +19.1 ps

The flow now takes the second round (ECO_LAST := 9_eco2). The worst setup
path of the first round's final stage runs from ``u_port7/reg_rdata[9]``
(452.1 ps inside the partition from its ``core_clk`` pin at 341.7 ps)
through seven buffers along the row to the crossbar's
``gen_half[1].u_outer_answer.q[9]``, captured at 491.3 ps: the early top
register against a late partition, so the core clock's skew is its cause.

.. figure:: ulm_top_build11.png

   Build 11's final layout (the final stage's picture, reduced with
   ImageMagick ``convert -resize 1400x -colors 64``).

Sign-off of build 11
--------------------

Build 11's sign-off was started in the release folder (signoff 1.6d, with
the partition's passing sign-off of the same databases in the same folder).
Its slack check, read from the run's log while the later checks were still
running:

.. code-block:: text

   OPEN  slack        38 of 45 items passed, 5436 s
   fail setup/func/SS: -0.015711 ns, u_port7/reg_rdata[9] to u_crossbar.gen_half[1].u_outer_answer.q[9]$_SDFF_PN0_/D; 19 of 22825 endpoints miss
   fail hold/func/TT: -0.00222 ns, u_crossbar.gen_port[4].rx_data[30]$_DFF_P_/QN to u_crossbar.gen_port[4].u_rx_queue.gen_spare[1].entry[30]$_DFF_P_/D; 5 of 22801 endpoints miss
   fail hold/func/FF: -0.010181 ns, same path; 37 of 22801 endpoints miss
   fail hold/shift/TT: -0.002925 ns, host_out_ready to u_host_if.u_out.spare_valid$_SDFF_PN0_/D; 6 of 20866 endpoints miss
   fail removal/shift/FF: -0.003626 ns, core_rst_n to u_core_reset_sync.release_n$_DFF_PN0_/RESETN; 2 of 6 endpoints miss
   fail hold/shift/FF: -0.047252 ns, u_ahb_regs.held_wdata[3]$_DFFE_PP_/QN to reg_wdata_centre[3]$_DFFE_PP_/D; 354 of 20866 endpoints miss
   fail output_hold/shift/FF: -0.01636 ns, hrdata[3]$_DFFE_PP_/QN to hrdata[3]; 34 of 409 endpoints miss

Against build 5's sign-off (setup -156.8 ps, func hold -66.3 ps at FF,
shift hold -101.5 ps at SS) every class is smaller. The top's ECO repairs
only the functional mode; the shift misses at FF are left to the shift
stage before the route, and the second ECO round does not reach them.

Later checks of the same run: DRC passes (3 of 3, 7,370 s). Electrical and
parasitics fail only on their pending rows ("nothing fails under the pending
row ... remove the row"): no pin over the slew limit and every loaded net
with full parasitics, so both rows are removed.

LVS passes (7 of 7). The project's flat timing of build 11 over build 8's
partitions (``make flat_timing``, run beside the sign-off):

.. code-block:: text

   flat_timing: FAIL func SS: FAIL setup -68.9 ps, 197 failing, hold 10.5 ps, 0 failing; func FF: FAIL hold -10.2 ps, 37 failing; shift SS: FAIL setup 5806.1 ps, 0 failing, hold -200.6 ps, 382 failing; shift FF: FAIL hold -168.9 ps, 825 failing

Flat setup (-68.9 ps) is worse than the view-based -15.7 ps; the paths
have not been read yet.

Sign-off's clocks check: 11 of 13 items pass (the port-register skew among
them); the clock-pin slew at TT is 61.292 ps against 60 ps on 2 of 9,968
pins (``u_crossbar.gen_port[1].gen_stage[0].u_tx_data.q[27]$_DFF_P_/CLK``
the worst), in both modes. The project's own timing scripts on the same
layouts (``make own_timing``, which fails on flat timing and the clock
tree):

.. code-block:: text

   clock_tree: FAIL SS: FAIL core_clk insertion 648.7 ps (limit 595), skew 99.3 ps (limit 100); 24 symbol clocks, worst insertion 239.2 ps (limit 350), worst skew 16.9 ps (limit 80); TX port flops 126.1 ps (limit 250)
   gray_bus: PASS SS: PASS 4 buses at SS, worst delay 302.8 ps (limit 600), worst skew 24.5 ps (limit 120)
   clock_slew: PASS (worst of 159902 tree pins 140.2 ps at SS, 134.9 ps at TT, at core_clk_tap_16/A)

Measured flat over the registers of both levels, the core clock's skew is
99.3 ps, within 100 ps, while the view-based figure of the final stage is
109.0 ps: the views give each partition's least and most internal delay,
and the flat measure takes the real registers. The insertion, 648.7 ps,
misses 595 ps by 53.7 ps. The clock and Gray-bus tables in doc/figures were
written from these layouts. The scan shift simulations of both levels'
final netlists pass.

Sign-off's IR check, the first with the partition's own report in the same
folder, so that each partition draws its signed-off power:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 11521 s
   fail drop/VDD: 3.1449 % (at most 2), 22 mV at u_port1 (284.634, 41.397)
   fail drop/VSS: 3.2067 % (at most 2), 22.4 mV at u_port0 (96.282, 41.013)

Both worst points lie inside partitions, where PDNSim draws each
partition's current. The project's own analysis with that current spread
along the partition's pins (``make ir_spread``) runs after the sign-off and
had not run when this was written.

The run's verdict:

.. code-block:: text

   SIGNOFF FAIL ulm_top (not signed off): 22 passed; failed: routing, parasitics, electrical, levels; open: ir, slack, clocks, record; not applicable: frozen, antenna, rebuilt, faults

Routing, parasitics, electrical and levels fail only on their pending rows
("nothing fails under the pending row ... remove the row"): each passes on
build 11, and the four rows are removed. The levels check judged the
partition's sign-off run in the same folder. What stays open: IR (3.14% and
3.21%), slack, clock-pin slew on 2 pins, and the record, whose eight moved
figures are written again only from a layout that passes.

The own checks after the sign-off (``make own_checks``): four-state and
SLVT pass, utilization fails as listed, and

.. code-block:: text

   ir_spread: PASS VDD 0.949%, VSS 0.945% (at most 2.0%), partitions 29.60 mW each, top cells 44.58 mW
   ir_sum: FAIL VDD 4.067% (0.923 partition + 3.145 top); VSS 3.989% (0.782 partition + 3.207 top), limit 3% a rail

With each partition's power spread along its pins, the top's grid drops
0.949% and 0.945%, its worst top cell 0.914%; sign-off's 3.14% and 3.21%
sit at the nodes where its IR step draws each partition's whole current.
The top's IR row is therefore a ``tool:`` row beside the project's own
figure, and the IR sum, which adds sign-off's figures, fails.

The own utilization target also runs the channel check, which fails on
this layout: ``channels: FAIL widest channel 4.428 um, narrowest 4.428 um
(limit 12.0 um), 8 partitions on the south edge; u_port0 stands 4.320 um
above the south edge`` and so on for all eight. The channels are within
their limit; the check still expects the partitions on the die's south
edge, while the floorplan now puts the port strip (4.320 um) below them.
The check's rule is out of date with the floorplan; it is not yet changed,
so the failure stands.
