ulm_port: build 9, the partition on the mended RTL
==================================================

Build 9 is the partition built by ``make final gds LEVEL=ulm_port`` from an
empty build folder on the RTL of commit 6153252, which mends the TX link
layer's pacing, moves the idle ALIGN into the TX FIFO's read side with a quiet
request and acknowledge from the hibernate manager, orders the TX FIFO's
reset, and changes ``CREDITS`` and ``REPLAYS``. The flow is build 8's
(commit b2788af and later), with the SDC of commit ff61b48.

The first attempt timed the new synchronizers
---------------------------------------------

The first attempt reached global route with two paths far below the rest:

.. code-block:: text

   -334.8 tx_quiet_req$_SDFF_PN0_/QN -> u_tx_fifo.u_sync_quiet.stage[0][0]$_SDFF_PN1_/D
   -134.9 u_tx_fifo.u_sync_quiet.stage[0][1]$_SDFF_PN1_/QN -> u_tx_fifo.u_sync_quiet_ack.stage[0][0]$_SDFF_PN1_/D
     5.4 u_replay.free_seq[1]$_SDFFE_PP0P_/QN -> u_replay.word_owed[9]$_SDFF_PP0_/D

The quiet request and its acknowledge cross between ``core_clk`` and
``tx_symclk`` through two-flop synchronizers, but the SDC had no exception for
them, so both were timed as synchronous paths between unrelated clocks. The
run was stopped during the route. Commit ff61b48 gives both synchronizers the
600 ps maximum delay and the cut hold check of the other level synchronizers,
and the build was started again from the floorplan.

Result
------

The second attempt routed with 0 violations and closed in the third ECO
round, as build 8 did. Figures are from the stage reports (SS, 5% OCV, the
SDC's uncertainties; extracted parasitics from the first ECO round on).

.. list-table::
   :header-rows: 1

   * - stage
     - placed cells
     - core_clk setup (ps)
     - core_clk hold (ps)
     - tx_symclk setup (ps)
   * - tree (7_cts)
     - 32,339
     - +9.5
     - +4.4
     - +55.5
   * - global route (8_grt)
     - 33,147
     - +5.9
     - +6.1
     - +43.3
   * - ECO round 1
     - 33,318
     - +21.0
     - +7.2
     - +52.1
   * - ECO round 3
     - 33,741
     - +15.1
     - +12.0
     - +55.8
   * - final (build 9)
     - 33,741
     - +15.9
     - +8.3
     - +55.8
   * - final (build 8, before the mends)
     - 33,982
     - +15.4
     - +11.7 (FF, sign-off)
     - 

The core clock inside the partition reads 202.6 to 270.4 ps with 67.9 ps of
skew (build 8: 202.8 to 264.5 ps), the TX port flops 129.3 to 134.6 ps, the
RX lanes 251.5 to 259.2 and 216.7 to 234.8 ps.

.. image:: ulm_port_build9.png
   :alt: ulm_port build 9 after the final stage

Sign-off
--------

The first whole run of ``signoff run signoff/ulm_port.toml`` gave
``SIGNOFF FAIL ulm_port (not signed off): 27 passed; failed: crossings,
record``. Slack passed with +15.9 ps of setup and +2.1 ps of hold, and the
bench gave 1.000 port words a cycle and 17.9 core cycles from NAC to replay.

.. code-block:: text

   fail synchroniser/tx_quiet_req: u_tx_fifo.quiet: matches no crossing that an earlier entry has not taken
   fail bench_nac_replay_cycles: 17.9, recorded as 17.4 (within 0.348)
   fail excepted_endpoints: 504, recorded as 484 (within 0.02)
   fail exceptions: 36, recorded as 32 (within 0.02)

The crossing entry named the acknowledge's source by its net; synthesis names
the flop ``u_tx_fifo.u_sync_quiet.stage[0][1]``, which the entry now lists.
The record held build 8's figures, which the mends move: four more
exceptions (the two new synchronizers), and 0.5 core cycles of NAC latency.

With the entry mended, ``signoff run signoff/ulm_port.toml --record`` (a
whole run, which writes runs/signoff.csv instead of comparing with it) gave:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 81 s
   PASS  slack        45 of 45 items passed, 166 s
   PASS  drc          3 of 3 items passed, 473 s
   PASS  ir           2 of 2 items passed, 525 s
   SIGNOFF PASS ulm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - build 8
     - build 9
   * - setup, func, SS
     - +15.7 ps
     - +15.9 ps (``head_select[86]`` to ``core_rx_error``)
   * - hold, worst of both modes and corners
     - +8.8 ps
     - +2.1 ps (the record's figure); +11.8 ps func FF, +5.3 ps shift FF
   * - static IR, VDD and VSS
     - 0.923% and 0.782%
     - 0.801% and 0.833%
   * - worst slew
     - 296.7 ps
     - 303.0 ps (``place3523/A``, SS)
   * - synthesized cells
     - 26,439
     - 26,339
   * - port words a cycle, NAC to replay
     - 1.000, 17.4 cycles
     - 1.000, 17.9 cycles
   * - mutants, all and control
     - 100% and 95%
     - 96.7% and 95%

The hand-off views for the top (``make -j6 handoff_port``) were written from
this build, one OpenROAD session a corner.
