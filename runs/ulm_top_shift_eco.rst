ulm_top: shift mode in the ECO, the SDC's reference pins, and the partition models (build 12)
============================================================================================

Build 11 (runs/ulm_top_trunk_2.rst) was signed off with one ECO round and
failed on slack, clock-pin slew, IR (a ``tool:`` row) and the record. Its
shift misses and the flat timing of both levels, read path by path, led to
the changes below. Build 12 is build 11's routed database (its stages up to
``9_route``, byte for byte) taken through the changed ECO rounds and final
stage in the release folder; the release run that starts from an empty
folder follows in runs/README.rst.

Shift hold at the top
---------------------

Sign-off on build 11 read 354 shift hold misses at FF and none at SS. The
worst were the held AHB-Lite fields into the core registers:

.. code-block:: text

   Startpoint: u_ahb_regs.held_wdata[3]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by scan_clk)
   Endpoint: reg_wdata_centre[3]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by scan_clk)
     0.4013 ^ u_ahb_regs.held_wdata[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     0.5647 ^ reg_wdata_centre[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    -0.0473   slack (VIOLATED)

The shift stage delays the hclk branch of ``scan_clk`` with a line of 32
BUFx2 up to the core registers' mean arrival at SS. The line speeds up more
from SS to FF than the core clock's trunk of long wires: at the register
pins sign-off read hclk 25 ps ahead of the core registers at SS, 67 ps at TT
and 97 ps at FF. The output hold at ``hrdata`` (-16.4 ps) and the host stream
inputs (-11.7 ps) follow from the same spread. The ECO repaired hold in the
functional mode alone, so nothing after the route read the shift
constraints.

The ECO round now starts with a shift session (``flow/ulm_top/eco_shift.tcl``)
on the extracted wires, with the partitions' shift views: hold repair with
the ECO's 6 ps margin, then delay buffers ahead of the reset synchronizers'
pins to 20 ps of removal margin. It records the routed database for the
functional session, which estimates the nets that the shift session changed.
The partitions' pins are left to the shift stage: a first run padded the
paths into ``u_portN/scan_in``, which the functional SDC times as chain ends
with 311 ps of input delay, and the functional session then read -76.5 ps of
setup at ``u_port0/scan_in[0]``. That first run also showed three faults of
the new code, fixed before build 12: the shift cells were ``dont_touch``, and
the functional hold repair then stopped with RSZ-3009 at a driver whose loads
were all such cells; moved cells stayed locked off their sites (DPL-0033);
and a repair buffer on a long clock wire was moved 207 um.

Constraints read after the parasitics
-------------------------------------

Every port budget stands against the register whose clock arrival is nearest
the mean (``at_mean_arrival``), and the SDC chooses that register when it is
read. The top's ECO sessions and final stage read the SDC before the
parasitics, so their port timing stood against another register than
sign-off's: the removal at the core reset synchronizer read +13.5 ps in the
ECO and -3.6 ps at sign-off. Both now read the SDC after the SPEF, as the
partition's ECO already did; the ECO then read +7.1 ps there, still not
sign-off's figure, hence the removal margin of 20 ps.

Clock-pin slew
--------------

Sign-off's two pins over 60 ps at TT hang on one leaf buffer that stood
about 50 um east of its nine crossbar registers, beside the tree's dummy
load:

.. code-block:: text

   clkbuf_4_0__f_core_clk_tap_40_out/Y  (467.0, 122.0)  slew 15.7 ps
   u_crossbar.gen_port[1].gen_stage[0].u_tx_data.q[27]$_DFF_P_/CLK  (396.0, 111.5)  slew 61.3 ps

The ECO now moves each ``clkbuf_*`` tree buffer whose register clock pins
read more than 52 ps at SS to the centre of its loads, with its dummy loads.
In build 12 three leaf buffers of ``core_clk_tap_40`` moved 51 to 60 um.

Flat setup and the partition models
-----------------------------------

Flat timing on build 11 failed setup by 68.9 ps on 197 ends, all inside
``u_port7`` behind its register port: sign-off, on the partition's model,
read -13.9 ps at ``u_port7/reg_addr[2]``. The flat path shows where the 55 ps
go. The crossbar's outer stage reaches the pin over a long wire with 133.5 ps
of slew, and the partition's port buffer takes 118 ps behind it:

.. code-block:: text

   879.3 v rebuffer23810/Y (BUFx24_ASAP7_75t_SL)
   997.3 v u_port7/port_buffer_reg_addr_2_7360/Y (BUFx4_ASAP7_75t_L)     (pin slew 133.5 ps)
  1395.5 v u_port7/afc_timeout[4]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_R)
   -68.9   slack (VIOLATED)

``write_timing_model`` gives every check one value, taken with an ideal edge
at the pin, and leaves out the SDC's derates (a model written with and
without them came out the same). 243 partition input pins see over 100 ps
of slew at the top. The views are now written at input slews of 0, 25, 50,
100, 200 and 400 ps, and each setup and hold check is a table over
``constrained_pin_transition`` (704 checks in the SS view). On build 11's
layout the same path reads -46.7 ps at the top with the new SS view. The
rest, about 22 ps, is the missing 5% derate inside the partition; it stays
open, and the flat timing check shows it.

Flat shift hold
---------------

Flat timing in shift failed hold by 200.6 ps at SS and 168.9 ps at FF. The
40 worst ends at SS were all RMMI TX outputs at the top (``p4_rmmi_tx1_data``
and the like). The partition's shift SDC cuts its RMMI pins, whose port flops
load their scan input in shift; the top's did not, and now does, with the
same reason and the top's scan shift simulation behind it.

The next group at FF, to -74.3 ps, ran from ``u_port3`` and ``u_port4`` into
the crossbar. ``scan_clk`` reaches each partition's pin on a buffered data
net from the north centre, so the central partitions take it first:

.. code-block:: text

   u_port0 614.2   u_port1 510.8   u_port2 353.2   u_port3 232.7
   u_port4 174.4   u_port5 328.3   u_port6 486.4   u_port7 571.2   (ps at SS, late)

The shift stage now puts a delay line ahead of each partition pin that is
more than half a 20 ps step early, before it delays the top's own branches up
to the partitions' mean. Run on build 11's tree-stage database (a debug
folder, 4 threads), it put 97 buffers ahead of the pins, which then read
655.6 to 681.8 ps at SS, and the stage ended at +6.0 ps of shift hold with
2,478 hold buffers, where build 11's shift stage ended at -136.1 ps with
4,068. Build 12 keeps build 11's shift stage, so this change first shows in
the release run.

Channel check
-------------

The own channel check still required the partitions on the die's south edge
and failed on build 11. It now takes the port strip's height from the top's
floorplan settings: on build 11's final database it passes (4.428 um
channels on the 4.320 um strip), with a strip of 0 um (the old rule) it fails
on all eight partitions, and with no height given it fails with an error.

Build 12
--------

Build 12 ran the two ECO rounds and the final stage of commit c7c88f1 in the
release folder (8 threads). Its shift stage is build 11's, so the
partitions' ``scan_clk`` pins were not yet balanced, and its views are the
scalar ones.

.. code-block:: text

   9_eco_shift:  [INFO RSZ-0046] Found 1207 endpoints with hold violations.   (1,068 cells, 368 insertions)
   9_eco_shift:  reset delay: 2 buffers ahead of u_core_reset_sync.meta$_DFF_PN0_/RESETN, removal slack 28.6 ps
   9_eco:        eco: clkbuf_4_0__f_core_clk_tap_40_out moves 60.4 um to its 9 loads, 64.3 ps of clock slew at SS
   9_eco:        worst slack max -17.4, worst slack min 6.0 (the session's own timing)
   9_eco2:       eco: 850 cells from the shift session; worst slack max -195.5 before repair, -18.7 after
   9_eco2 route: [INFO DRT-0199]   Number of violations = 0.
   final:        clock: core_clk SS ... skew 107.2 ps, insertion 632.8 ps

The second round's shift session put 850 cells on paths from the partitions
into the crossbar, which the unbalanced ``scan_clk`` pins made fail shift
hold, and the functional session then had to recover from -195.5 ps of
setup. The shift session now leaves the paths to and from the partitions'
pins to the shift stage, which balances them first (commit fa10c16, after
build 12). The reset delay buffers were named ``9_eco_reset_delay_N``, which
``write_verilog`` left unescaped, so build 12's netlist stops every Verilog
reader; they are now ``eco_reset_delay_9_eco_N`` (22d8450). The own timing
scripts below read a copy of build 12's netlist with those eight names
escaped.

A sign-off run on build 12 with ``--only`` the timing groups (slack, clocks,
electrical, parasitics, corners and the SDC checks; ``-j 4``; 87 minutes),
so no verdict:

.. list-table::
   :header-rows: 1

   * - item
     - build 11 (sign-off)
     - build 12 (sign-off, timing groups)
   * - func setup at SS
     - -15.7 ps, 19 endpoints
     - -27.6 ps, 16 endpoints (``u_port7/reg_addr[2]``)
   * - func hold at FF, TT
     - -10.2 ps, -2.2 ps
     - met
   * - shift hold at FF
     - -47.3 ps, 354 endpoints
     - -10.5 ps, 8 endpoints (``held_index`` into ``reg_addr_centre``)
   * - shift output hold at FF
     - -16.4 ps at ``hrdata``
     - met
   * - shift removal at FF
     - -3.6 ps
     - met
   * - clocks
     - clock-pin slew 61.3 ps at TT on 2 pins (limit 60 ps)
     - pass (its only failing item is the pending row, now removed)
   * - electrical, parasitics, corners
     - pass
     - pass

Setup got worse by 11.9 ps. The worst path is the one into
``u_port7/reg_addr[2]`` above, whose pin now sees 146.0 ps of slew, and the
next ones are the held AHB-Lite fields into ``answer_rdata`` (-11.9 ps
against their 600 ps datapath limit), which the shift session padded for
shift hold. The shift hold that is left, and that padding, come from the
``hclk`` delay line speeding up more than the core trunk from SS to FF; a
line of buffers cannot track a trunk of long wires at both corners.

Release run, first pass of the top
----------------------------------

The release run's top (on the views with slew tables) went through its
shift stage as the debug run had (+6.0 ps, 2,201 hold buffers) and through
its first ECO round. Its second round's functional session stopped at the
legalization check:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (2).
    port_buffer_host_in_eof_1 (BUFx6f_ASAP7_75t_SL) overlaps hold28619 (BUFx2_ASAP7_75t_R)
    port_buffer_host_in_port_3 (BUFx6f_ASAP7_75t_SL) overlaps hold28274 (BUFx2_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

The two port buffers stand FIRM at their pins; the shift session's hold
buffers sat two sites beside them, and the functional session's setup repair
widened the port buffers from BUFx4 to BUFx6f in place. The legalizer moves
no FIRM cell, so the overlap stayed. A resized FIRM cell is now PLACED for
the legalization and FIRM again after it (d68d2fb). Before the stop, the
functional sessions read -33.6 ps (first round) and -47.5 ps (second round)
of setup after repair, where build 12 had read -17.4 and -18.7 ps: the views'
slew tables now show the top the cost of the slow edges at the partitions'
north-edge pins, which its repair did not recover.

Started again with the fix, the run redid the two ECO rounds (each routed
with 0 violations on its first attempt; the resized FIRM cells legalized
with the new ones were 9 and 7) and the final stage. The final stage's own
timing, on the extracted wires:

.. code-block:: text

   path delay   4.0     core_clk  -51.1   (setup, SS)
   core_clk    24.7     (hold, SS)        core_clk   5.9   (hold, FF)
   clock: core_clk SS top registers 9898, 549.1 to 603.3 ps; partition pins 333.5 to 367.0 ps (+184.0 to 259.5 inside); skew 109.0 ps, insertion 626.5 ps

The worst setup paths all end at ``u_port7``'s register port, the first at
``reg_addr[0]`` with 111 ps of slew at the pin and 271.3 ps of setup from
the view's table. The top's repair keeps the long wire and its buffers and
does not reach that slew; a limit on the slew at the partition's input pins
would make repair_design buffer the wire near the pin.
