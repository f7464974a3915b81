Release run 1 (2026-12-27)
==========================

``scripts/signoff.sh`` (``make signoff``) in a fresh clone of the repository
with an empty build folder: both levels to GDS, ``signoff run`` on each, the
hand-off views and the project's own scripts. The design is **not signed
off**: the partition ends ``SIGNOFF PASS``, the top does not.

Start, restarts and commits
---------------------------

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - commit
     - event
   * - 09:11:48
     - 326a678
     - started from an empty build folder
   * - 09:49:32
     - f36d30b
     - stopped during the partition's route and started again in the same
       folder, when the partition's views gained slew tables; make's
       content keys kept the stages whose inputs had not changed
   * - 11:26:22
     - fa10c16 and later
     - partition layout passed; the top's layout began. Later commits
       touched only the top's flow scripts, its shift constraints and
       documents, and each was pulled into the clone before the stage that
       reads it began
   * - 13:34:45
     - d68d2fb
     - the top's second ECO round had stopped at the legalizer's check
       (DPL-0033, widened FIRM port buffers on hold buffers); started
       again with the fix, make redoing the ECO rounds and what follows
   * - 14:56:39
     - d68d2fb
     - top layout passed (0 router violations after each ECO round)
   * - 15:12:56
     - ae97f5e
     - the run had stopped during the hand-off views; resumed in the same
       folder (the commits since changed documents alone), make skipping
       every finished stage
   * - 18:37:06
     - ae97f5e
     - last step (own_checks) ended; ``scripts/signoff.sh``: 8 passed, 3
       failed (top_signoff, own_timing, own_checks)

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - what it read or found
   * - port_layout (``make final gds handoff_port LEVEL=ulm_port``)
     - pass
     - the partition came out byte for byte build 8 (the third ECO round's
       database has the same checksum, cb73b5...)
   * - port_signoff (``signoff run signoff/ulm_port.toml``)
     - pass
     - ``SIGNOFF PASS ulm_port: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults`` (lock is N/A in a clone with no
       specification folder beside it; CI runs it)
   * - top_layout (``make final gds LEVEL=ulm_top``)
     - pass
     - final stage: setup -51.1 ps at SS into ``u_port7/reg_addr[0]``, hold
       +24.7 ps at SS and +5.9 ps at FF, core clock 626.5 ps of insertion
       and 109.0 ps of skew (its own report)
   * - handoff (``make handoff``)
     - pass
     - GDS, LEF, Liberty at SS, TT and FF (each in a session of its own),
       netlist, SPEF and the SDC of each mode, for both levels
   * - top_sources (``make power_sources LEVEL=ulm_top``)
     - pass
     - the configuration's supply points match the grid's feed points
   * - top_signoff (``signoff run signoff/ulm_top.toml``, 16:13 to 18:33)
     - fail
     - ``SIGNOFF FAIL ulm_top (not signed off): 25 passed; failed:
       exceptions; open: ir, slack, record`` (below)
   * - port_scan_sim
     - pass
     - 8 chains, 2,319 shift cycles, longest chain 2,255, 72 RMMI input bits
       random on every cycle
   * - port_chain_check
     - pass
     - chains by clock leaf (chain 7 on ``tx_symclk``: 82 flops, 7 changes
       of clock net)
   * - top_scan_sim
     - pass
     - 72 chains, 2,319 shift cycles, 576 RMMI input bits random on every
       cycle
   * - own_timing
     - fail
     - flat timing fails (below); ``make clock_tree`` fails on the core
       clock's insertion; Gray buses and clock-tree slew pass; the clock and
       Gray-bus tables were written (doc/figures)
   * - own_checks
     - fail
     - fails ``utilization`` (54.44% against 54% +- 0.1 points) and
       ``ir_sum`` (VDD 4.067%, VSS 3.989% against 3%); passes the
       four-state simulations of both levels (0 unknown of 25,867 and of
       254,971 samples), ``channels`` (4.428 um), ``slvt`` (8.3% partition,
       3.8% top) and ``ir_spread`` (VDD 0.938%, VSS 0.945% against 2%)

``signoff run --release``: on the partition, ``SIGNOFF PASS`` with the
release bars (12:44, on this run's partition, byte for byte the one signed
off above). On the top it was started at 16:25 beside the top's sign-off
and ended at 16:36, killed by the kernel's out-of-memory handler (its
process held 14.6 GB, the regular sign-off's up to 20 GB, of the machine's
47 GB). It was started again at 18:48:56, after the regular sign-off had
ended. It was still running when this record was first committed, and it
gave no verdict: the machine was replaced before the run ended, and its
build folder went with it, so the release bars on the top remain unrun.

Top sign-off
------------

Passed: design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing (0 router
violations), power, drc, lvs, corners, parasitics, clocks, electrical, sdc,
constrained, levels and goals. This is the first whole sign-off of the top
in which routing, DRC, LVS, clocks, parasitics and electrical all pass.

- **exceptions, failed**: ``2 of 21 exceptions match no path in any mode:
  set_false_path at constraints/ulm_top_shift.sdc:39, set_false_path at
  constraints/ulm_top_shift.sdc:40``. These were the top's cuts on the RMMI
  ports in shift, added after build 12 for flat timing. On the partition's
  shift views the RMMI pins carry no arc (the partition's shift SDC cuts
  them), so at the top they cut nothing. They are removed from the top's
  shift SDC, and flat timing now takes the partition's false paths through
  each instance's pins (commit after this run; not yet run again).
- **slack, open**: ``setup/func/SS: -0.051119 ns,
  u_crossbar.gen_half[1].outer_fields[32]$_DFF_P_/QN to u_port7/reg_addr[0];
  14 of 22825 endpoints miss``; ``hold/shift/FF: -0.007115 ns,
  host_in_sof[1] to lane_sof[1]$_DFF_P_/D; 14 of 20866 endpoints miss``.
  Every other mode and corner is met (func hold +5.9 ps FF, +24.7 ps SS,
  +12.0 ps TT; shift hold +24.5 ps SS, +12.0 ps TT).
- **ir, open** (a ``tool:`` row, tried again as asked): 3.1447% VDD, 22 mV
  at ``u_port1`` (284.634, 41.397), and 3.2064% VSS, 22.4 mV at ``u_port0``
  (96.282, 41.013), against 2%, both at the partitions' current nodes, the
  same figures as on build 11. The project's own analysis of this layout
  with each partition's 29.60 mW spread along its pins (``make ir_spread``)
  reads 0.938% VDD and 0.945% VSS.
- **record, open**: 8 of 18 figures are off the record, which build 11's
  sign-off left as it was (die 281,525 against 272,960 um2, core 277,863
  against 269,310 um2, exceptions 21 against 19, hold slack -7.1 against
  -74.0 ps, power 373.2 against 310.1 mW, setup slack -51.1 against -141.5
  ps, synthesized cells 30,757 against 29,746, wire length 982,363 against
  944,540 um). The record is written in a run of its own (sign-off refuses
  ``--record`` with ``--release``), not yet done.

Flat timing and clock trees (own_timing)
----------------------------------------

``make own_timing`` on the final netlists and SPEF of both levels:

.. code-block:: text

   flat_timing: FAIL func SS: FAIL setup -72.1 ps, 162 failing, hold 16.0 ps, 0 failing;
     func FF: FAIL hold -5.6 ps, 6 failing; shift SS: FAIL setup 5972.6 ps, 0 failing,
     hold -24.4 ps, 18 failing; shift FF: FAIL hold -53.5 ps, 97 failing
   clock_tree: FAIL SS: FAIL core_clk insertion 640.4 ps (limit 595), skew 98.4 ps (limit 100);
     24 symbol clocks, worst insertion 239.2 ps (limit 350), worst skew 16.9 ps (limit 80);
     TX port flops 126.1 ps (limit 250)
   gray_bus: PASS SS: 4 buses at SS, worst delay 302.8 ps (limit 600), worst skew 24.5 ps (limit 120)
   clock_slew: PASS every mode and corner (worst 135.2 ps func SS at core_clk_tap_34/A,
     239.4 ps shift SS at u_port4/scan_clk_far_buffer/A; no clock-path limit in the SDCs)

Functional setup fails only from the crossbar's east outer stage into
``u_port7`` (``outer_fields[32]`` into ``reg_rdata[19]`` and 161 more), the
path that the top's own timing reads at -51.1 ps on the partition's views.
Functional hold at FF and shift hold fail from ``u_port4/core_rx_data`` into
the crossbar's ``gen_port[4].rx_data`` registers beside it, which the top's
own timing on the views reads as met. Build 11's flat shift hold was -200.6
ps at SS and -168.9 ps at FF; with the partitions' ``scan_clk`` pins balanced
it is now -24.4 and -53.5 ps.

Figures
-------

From the top's sign-off (report.json) unless named otherwise:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - verdict
     - ``SIGNOFF PASS`` (28 passed)
     - ``SIGNOFF FAIL`` (25 passed)
   * - synthesized cells
     - 26,439
     - 30,757 (242,219 over both levels)
   * - placed cells
     - 33,982
     - 53,004
   * - die
     - 183.924 x 77.760 um, 14,301.9 um2
     - 281,524.6 um2
   * - setup slack, func SS
     - +15.4 ps
     - -51.1 ps
   * - hold slack, worst mode and corner
     - +1.0 ps (shift FF)
     - -7.1 ps (shift FF)
   * - static IR drop
     - 0.923% VDD, 0.782% VSS
     - 3.21% (sign-off, one node a partition); 0.945% (``make ir_spread``)
   * - power
     - 29.6 mW
     - 373.2 mW
   * - router violations, DRC
     - 0, pass
     - 0, pass
   * - core clock, flat over both levels (``make clock_tree``)
     - 202.8 to 264.5 ps inside (final stage report)
     - 541.9 to 640.4 ps at SS, skew 98.4 ps (limits 595 and 100 ps);
       FF 382.9 to 468.4 ps
   * - symbol clocks (``make clock_tree``)
     - 
     - worst insertion 239.2 ps, worst skew 16.9 ps (350 and 80 ps); TX
       port flops 126.1 ps (250 ps)
   * - Gray buses (``make gray_bus``)
     - worst delay 302.8 ps, skew 24.5 ps (600 and 120 ps)
     - 

doc/figures/clock_table.rst and doc/figures/gray_table.rst were written by
this run's ``make own_timing`` and are committed as it wrote them.
