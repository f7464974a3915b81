ulm_top: host inputs cut in shift, and two more placements of the crossbar's registers (builds 15 to 17)
=========================================================================================================

The top's shift constraints now cut the host stream and AHB-Lite inputs
(``constraints/ulm_top_shift.sdc``, commit ba0c438, its reason corrected at
77901c3). This record follows three builds of the top on one machine, all
from one synthesis, floorplan, scan insertion and global placement, made
from an empty build folder at 77901c3:

- build 15: the committed flow at 77901c3, so build 13's flow with the cut;
- build 16: build 15 with two placement moves that were not committed
  (``anchor_port_registers``, which build 14 tried, and a move of the
  crossbar's first row stage of ports 0, 1, 6 and 7 to the middle of the row
  between the partition and the die's centre line);
- build 17: build 15 with ``anchor_port_registers`` alone, so build 14's
  flow with the cut.

The partition was rebuilt first (``make final gds handoff_port``); its third
ECO round's database came out byte for byte build 8's (sha256 cb73b5695898),
so its sign-off (``SIGNOFF PASS``, 28 checks, release run) stands for it and
was not run again.

What the cut covers
-------------------

The reason for the cut is that every register these inputs reach loads its
scan input in shift. It was read on build 15's scanned netlist
(``4_scan.odb``) by walking each of the 361 input bits forward through
combinational cells to the first sequential pin, in a one-off OpenROAD
session that is not part of the flow:

.. code-block:: text

   ports 361
   end SDFHx1_ASAP7_75t_R/D 1194
   end ICGx1_ASAP7_75t_R/ENA 2
   output ports reached: 0
   icg reached from host_out_ready: u_host_if.u_out.u_spare_gate.u_icg SE scan_en
   icg reached from host_out_ready: u_host_if.u_out.u_main_gate.u_icg SE scan_en

Every flop reached is a scan flop whose SE pin is on ``scan_en``; the two
clock gates are held open by ``scan_en`` in shift, so the value at their
enables does not matter there. No input reaches an output port or a
partition pin without a register between. The plan and the integration
notes now name the clock gates too.

Global route
------------

Worst setup and hold slack and total negative setup slack at SS on the
global-route stage's own reports: first on placement estimates before the
stage's repair, then on the global route's estimates after it. Core clock
figures are the stage's report over the top's registers and the partitions'
views, at SS with the late derate.

.. list-table::
   :header-rows: 1

   * - build
     - before repair: setup, TNS (ps)
     - after global route: setup, TNS (ps)
     - hold (ps)
     - core clock insertion, skew (ps)
     - worst group after global route
   * - 13 (previous record)
     - not recorded
     - -90.2
     - not recorded
     - 555.4, 76.4
     - ``u_port0/core_rx_data`` into the crossbar's word register
   * - 14 (previous record)
     - not recorded
     - -157.1
     - not recorded
     - 555.4, 76.4 (before repair)
     - host ingress (read on placement estimates)
   * - 15
     - -38.8, -742.9
     - -90.2, -2,988.9
     - -6.7
     - 555.4, 76.4
     - ``u_port0/core_rx_data`` into ``gen_port[0]``'s word register
       (21 paths), ``u_port7/reg_rdata`` into the east outer answer stage
       (-83.8)
   * - 16
     - -104.2, -15,445.5
     - -247.5, -26,131.8
     - -85.3
     - 649.1, 170.4
     - ``gen_port[0]``'s word register into its first row stage, 126
       paths
   * - 17
     - -82.6, -4,863.3
     - -157.1, -8,256.9
     - -22.8
     - 563.3, 84.3
     - ``return_control`` of the frame banks into the crossbar's TX control
       stage (9 paths)

Builds 15 and 17 read the same worst setup slack as builds 13 and 14 to the
tenth of a picosecond, so the cut changed nothing up to global route, and
build 14's shortfall was not the host ingress's shift hold buffers, as the
previous record had supposed. The worst paths of build 17 (read in an
OpenROAD session on its ``8_grt.odb`` with the stage's global-route
estimates) show the cause instead: a register moved beside its partition's
pin takes the long wire onto the path before it. The TX control stage,
moved to the partitions' ``core_tx`` pins, now waits for the frame banks'
``return_control`` across the crossbar band (-157.1 ps), and the next stage
after each moved word register misses by up to 91.1 ps. Build 16 made it
worse: the first row stage, placed in the middle of the row, sits 8 um above
the partitions (y = 90.1 um), between the partition trunk's band (88.3 um)
and the top's taps (96.3 um), its
paths from the word registers cross up to 16 wire buffers, and the top's
registers' clock spread from 503.0 to 649.1 ps once routed (not traced
further). Its global route came to 1,543,928 um of wire, against 1,140,457
um in build 15 and 1,184,847 um in build 17, each with no overflow. Neither move is in the flow; build 15 was routed.

Route and ECO rounds
--------------------

Build 15's detailed route ended with 0 violations. The route's pin repair
left one SRAM pin without a wire, the same pin as in build 13:

.. code-block:: text

   route: u_frame_store.gen_bank\[3\].u_bank.gen_sram\[0\].u_sram.u_ram/wd_in[58] of net16728 has no wire on its track within 5 um
   route: 6 macro pins without a wire, 1 left

Read on ``9_droute.odb``: bank 3's first SRAM is mirrored (MY) at x =
636.39 um, so its pin sits on its east edge at x = 653.086 to 653.110 um, y
= 139.5 um. The net's driver stands in the 16 um channel between the bank's
two SRAMs at x = 664.46 um, and its only M4 wire runs east from there to
the second SRAM's pin at 669.18 um. Nothing runs west: the pin is 11.35 um
from the wire's end, beyond the repair's 5 um reach.

Two changes to the ECO's route (``flow/ulm_top/eco_route.tcl``) were tried
on a copy of build 15's first ECO round (its ``9_eco_grt.odb``), in a debug
folder, and neither is in the flow:

- The net added to a new global route, as the script does for the nets of
  pins where the router stopped with DRT-1231. The global router routed
  every net again, and the detailed route's first pass ended with 11,372
  violations, against 363 in the round itself; stopped.
- The net's wire removed, so that the detailed router laid it again along
  its global route. It left the pin open again (``route: 2 macro pins
  without a wire, 1 left``).

The macro grid check passes on this floorplan (each of the 2,224 SRAM pins
is on an M4 track and crossed by an M5 track), so the pin is not off the
grid as at the first full top route. Build 15 is therefore a debug build,
as build 13 was: its timing is read below, and it is not signed off whole.

The pin repair (``flow/ulm_top/pin_repair.tcl``) now carries a wire on
along its track beyond its 5 um reach, up to the 16 um channel between a
bank's SRAMs, where the track is free: no wire of another net (read where
that net's global route crosses the track), no supply shape and no other
macro within the layer's spacing. Tried on build 15's ``9_droute.odb`` in a
debug session, it reaches the pin and leaves none open:

.. code-block:: text

   route: u_frame_store.gen_bank\[3\].u_bank.gen_sram\[0\].u_sram.u_ram/wd_in[58] of net16728 reached by 11.351 um of wire on its track
   route: 1 macro pins without a wire, 0 left

The router's own DRC (``drt::check_drc``) over 645 to 675 um by 125 to 155
um finds no violation on the repaired database, as on the one before; with
a wire of the same net laid on purpose over ``net16670``'s M4 wire nearby
it finds 19 (shorts between the two nets), and the free-track test returns
false there. The change reaches the next build's route stage; build 15's
layout does not have it.

Build 15 at the final stage
---------------------------

Both ECO rounds ended their routes with 0 violations and the same pin open.
The final stage's own report (routed and extracted, SS with OCV, the
partition's views), against build 13's:

.. list-table::
   :header-rows: 1

   * - figure
     - build 13
     - build 15
   * - core_clk setup, worst (ps)
     - -47.3
     - -53.5 (TNS -70.8, 5 paths in the report)
   * - hold at SS, worst group (ps)
     - +17.2
     - +18.7 (core_clk)
   * - hold at FF, worst group (ps)
     - +5.4
     - +4.7 (core_clk)
   * - core clock insertion, skew (ps)
     - 619.5, 95.1
     - 618.3, 94.3 (partition pins 340.0 to 358.8 ps)
   * - TX symbol clock setup, worst (ps)
     - not recorded
     - +22.5

The worst path is build 13's: port 0's egress word register, which global
placement left far east of its partition, behind nine wire buffers, one of
them 136.0 ps on a 35.0 fF net:

.. code-block:: text

   Startpoint: u_port0 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_crossbar.gen_port[0].gen_stage[0].gen_rx.u_rx_data.d[43]$_DFF_P_
     1    9.7  132.3  540.7  889.1 v u_port0/core_rx_data[43] (ulm_port)
     1   35.0   16.3   48.6 1095.1 v wire7302/Y (BUFx16f_ASAP7_75t_SL)
     1   12.7   30.0  136.0 1231.1 v wire7301/Y (BUFx16f_ASAP7_75t_SL)
                35.6   10.6 1368.8 v u_crossbar.gen_port[0].gen_stage[0].gen_rx.u_rx_data.d[43]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                      481.0 1369.8   clock network delay (propagated)
                             -53.5   slack (VIOLATED)

The stages' repair estimates wires with the kit's average signal wire
(0.0323 kohm/um in its setRC.tcl), nearly three times M6's 0.0119 kohm/um.
Whether the crossbar's long nets are buffered for slower wires than the
ones they are routed on, and where the word registers belong if not at the
pins, are the next things to read; neither is changed yet.

Sign-off's timing groups and flat timing on build 15
----------------------------------------------------

``signoff run signoff/ulm_top.toml --only timing`` on build 15's final
layout, in its own output folder (the whole run was not made: the open pin
fails routing and parasitics, and the session had no time for it). The
groups that had ended after 100 minutes, when this record was written
(clocks, sdc, constrained and exceptions had not, so the new cut's match
under the exceptions check is not yet judged):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 6 pins over; worst scan_en_leaf_36/A 0.3298 ns (at most 0.32), scan_en_leaf_150/A 0.3296 ns (at most 0.32)
           fail slew/shift/FF: 6 pins over; worst scan_en_leaf_36/A 0.3298 ns (at most 0.32), scan_en_leaf_150/A 0.3296 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed
           fail SS: 1 of 55535 loaded nets have no or partial parasitics (unrouted or open?): net16728
   OPEN  slack        43 of 45 items passed
           fail setup/func/SS: -0.053526 ns (at least 0), u_port0/core_rx_data[43] to u_crossbar.gen_port[0].gen_stage[0].gen_rx.u_rx_data.d[43]$_DFF_P_/D; 7 of 22825 endpoints miss, by 0.07081 ns in all
           fail hold/shift/FF: -0.008363 ns (at least 0), u_ahb_regs.held_block[0]$_DFFE_PP_/QN to reg_valid_centre[5]$_SDFF_PN0_/D; 5 of 20582 endpoints miss, by 0.02436 ns in all
   PASS  corners      11 of 11 items passed

The shift hold miss at ``host_in_sof[1]`` is gone with the cut. A new one
of 8.4 ps at FF runs from the register block's ``held_block[0]`` to the
register bus's valid stage, inside the top, and is not a host input. The
scan enable tree's leaves at FF are 9.8 ps over the 320 ps slew limit at six
pins (the release run passed electrical), and ``net16728`` is the open SRAM
pin's net.

Flat over both levels (``make flat_timing``, from the final netlists and
SPEF of both levels, in build 15's folder):

.. list-table::
   :header-rows: 1

   * - session
     - release run
     - build 13
     - build 15
   * - func SS, setup
     - -72.1 (162)
     - -46.2 (60)
     - -18.2 (36), into ``u_port2`` from the crossbar's inner stage
   * - func FF, hold
     - -5.6 (6)
     - -10.3 (8)
     - -12.0 (8), ``u_port4/core_rx_data`` into ``gen_port[4].rx_data``
   * - shift SS, hold
     - -24.4 (18)
     - -24.8 (16)
     - -19.7 (16), the same paths
   * - shift FF, hold
     - -53.5 (97)
     - -57.0 (326)
     - -54.4 (448), the same paths

Flat over both levels, ``make clock_tree`` reads 620.9 ps of core clock
insertion with 80.8 ps of skew (build 13: 622.0 and 83.3 ps), against 595
and 100 ps; the symbol clocks and the TX port flops meet their limits as
before (239.2 ps, 16.9 ps of skew, 126.1 ps).

Each session of flat timing lists its 20 worst paths. No host input is among them. The
hold misses start at ``u_port4``'s RX data, into the crossbar register
beside it, which the top's view-based timing reads as met: every listed one
at func FF and shift SS, and 17 of 20 at shift FF, where the other three
start at the crossbar's TX data stage and at ``u_port3/irq``. The listed
setup misses start at the crossbar's inner register stage (16), at
``gen_port[2].rx_ready`` (3) and at ``u_port0/core_rx_data`` (1).

.. image:: ulm_top_build15.png
   :width: 100%
