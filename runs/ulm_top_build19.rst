ulm_top: build 19, the top on partition build 11's views
========================================================

Build 19 is the top built by ``make final gds LEVEL=ulm_top`` from an empty
build folder on partition build 11's hand-off views (runs/ulm_port_build11.rst),
with the RTL of commit 04cad46 and the flow of commit 1a98abb, which is build
18's (runs/ulm_top_mends.rst). The first layout of build 19 ran on 30
December 2026 up to the final stage on three ECO rounds, and its build folder
was lost with its machine. The layout that this record describes was rebuilt
from an empty folder on a new machine on the same day from 11:55 UTC,
partition first, with a fourth ECO round added as a trial. Every stage that
both runs made read the same figures, so the flow repeats exactly at eight
threads. Build 19 misses setup by 36.0 ps after three rounds and by 44.9 ps
after four, so it is not signed off, and the flow keeps three rounds.

The partition, rebuilt
----------------------

``make final gds handoff_port LEVEL=ulm_port`` took two hours (11:55 to
13:57 UTC) and gave build 11 again: 33,159 cells and +5.7 ps of setup at
global route, 33,745 cells and +1.6 ps at the final stage. A whole sign-off
on it (``signoff run signoff/ulm_port.toml``) read:

.. code-block:: text

   figures: ... power_mw=29.551 period_ns=0.8888 setup_slack_ns=0.00188 hold_slack_ns=0.00613 timed_endpoints=53193 ...
   SIGNOFF PASS ulm_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make scan_sim`` shifted all 8 chains (2,316 shift cycles), ``make
chain_check`` passed, and ``make gray_bus`` read 325.9 ps of delay and 37.1
ps of skew at SS at worst over the four Gray buses (u_tx_fifo.u_sync_rd_pos
and u_rx0_buffer.u_sync_pos).

Global route and route
----------------------

Global route had no overflow, and its log reads, before and after its repair
on global-route estimates:

.. code-block:: text

   worst slack max -96.4
   worst slack min 1.0
   ...
   worst slack max -155.5
   worst slack min -13.4

The route ended at 0 violations, and its macro pin repair reported ``route:
1 macro pins without a wire, 0 left``.

ECO rounds
----------

Each round extracts the routed wires, repairs hold in shift, runs the
round's own sessions, repairs setup, slew and hold in the functional mode and
routes the changed nets again. Figures are from each round's own logs
(``build/ulm_top/9_eco*.log``), on the extracted wires of the round before
and estimates for the nets that the round changed.

.. list-table::
   :header-rows: 1

   * - round
     - setup at its start
     - setup, hold at its end
     - route (violations after each pass)
   * - 1
     - -131.2 ps
     - -61.9 ps (port 0's egress word ``d[17]``), +6.0 ps; 1,257 cells added
     - 9,110, 359, 191, 7, 0
   * - 2
     - -85.0 ps
     - -65.4 ps, +6.0 ps; 1 of 71 trunk taps late after trimming
     - 3,220, 144, 59, 3, 3, 1, 0
   * - 3
     - -88.6 ps (TNS -307.2 ps); -202.8 ps after the pulls
     - +8.6 ps, +6.1 ps; 306 cells added
     - 8,521, 260, 148, 21, 0
   * - 4
     - -36.0 ps (TNS -42.2 ps); -381.2 ps after the pulls
     - +10.1 ps, +6.0 ps; 675 cells added
     - 14,841, 461, 300, 52, 0

The third round gates the hclk registers' scan clock from a core clock leaf
(``eco_scan_tap.tcl``), which removed 522 of the 524 hold buffers after the
held AHB-Lite registers, and pulls registers that are late at D and early at
QN to the middle of their input's buffer chain (``eco_pull.tcl``, within 15
ps of setup). It pulled 16 registers 154 to 370 um: port 0's egress word bits
17, 20, 27, 30, 48, 56, 58 and 62, port 1's bits 1, 25 and 42, port 7's bits
20, 48 and 59, and ``u_tx_data.q[18]`` and ``q[20]``. Setup read -202.8 ps
after the moves and +9.8 ps after the repair with its 10 ps margin.

The final stage on the third round (the first layout) read:

.. code-block:: text

   setup core_clk: -36.0 ps at SS, u_port0/core_rx_data[37] to
     u_crossbar.gen_port[0].gen_stage[0].gen_rx.u_rx_data.d[37], ten buffers, capture clock 484.7 ps
   next: d[34] -6.2 ps, d[39] +3.2 ps; TNS -42.2 ps
   max slew: wire14806/A 321.25 ps against 320 ps

Port 0's egress bit 37 had been at +12 ps or more in the third round's
session, so its pull had left it 350 um from its partition pin, and the
round's route and extraction took 48 ps from it. The trial fourth round
(``9_eco4``) ran the pull alone on the third round's routed wires, with a
threshold of 40 ps, so that every egress register near the limit would be
pulled once the wires were known. Its rule in flow/ulm_top/stage.mk was:

.. code-block:: make

   ECO_PULL_SETTINGS_4 := ECO_PULL_SLACK_PS=40 ECO_PULL_OUTPUT_SLACK_PS=300 ECO_PULL_SETUP_MARGIN_PS=10
   $(eval $(call top_eco_round,9_eco4,9_eco3,flow/ulm_top/eco_pull.tcl,$(ECO_PULL_SETTINGS_4)))
   ECO_LAST := 9_eco4

It started at the third round's final figures (``worst slack max -36.0``,
``tns max -42.2``) and pulled 60 registers 160 to 412 um: 16 of port 0's
egress word bits, 12 of port 1's and 7 of port 7's, and 25 bits of the
ingress word registers (``u_tx_data.q``) of ports 1, 6 and 7. It skipped
the host interface's ``out_beat`` registers, whose clock is gated. Setup
read +10.1 ps after its repair, but its route began at 14,841 violations
against the third round's 8,521, and registers that no pull had touched
came out of it slower.

Final stage
-----------

The final stage on the fourth round (extracted, SS with the late derate for
setup, SS and FF for hold; ``build/ulm_top/final_report.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - third round (first layout)
     - fourth round
   * - setup, core_clk (SS)
     - -36.0 ps, TNS -42.2 ps
     - -44.9 ps, TNS -82.7 ps, 3 endpoints
   * - worst endpoint
     - port 0's ``d[37]``
     - port 1's ``d[6]``; port 0's ``d[21]`` -25.1 ps, port 1's ``d[31]`` -12.7 ps
   * - maximum-delay group (SS)
     - +108.9 ps
     - +108.9 ps
   * - TX and RX symbol clocks (SS)
     - +53.0 ps, +108.6 ps
     - +53.0 ps, +108.6 ps
   * - hold, core_clk SS and FF
     - +15.2 ps, +3.4 ps
     - +15.2 ps, +4.4 ps
   * - hold, hclk FF
     - +6.2 ps
     - +6.2 ps

None of the three late registers had been pulled, and each had more than 40
ps of slack on the third round's wires. Port 1's ``d[6]`` reads:

.. code-block:: text

     1   21.6  266.1  520.9  873.4 ^ u_port1/core_rx_data[6] (ulm_port)
     1   10.3   38.0   56.9  930.3 ^ wire23779/Y (BUFx6f_ASAP7_75t_L)
     ...
     1   20.7   37.8  135.2 1249.1 ^ wire14508/Y (BUFx16f_ASAP7_75t_R)
     1   19.3   30.1   75.7 1324.7 ^ wire7168/Y (BUFx16f_ASAP7_75t_R)
                             -44.9   slack (VIOLATED)

The partition's output arc reads 520.9 ps into the 21.6 fF up to the first
buffer. Each round that pulls registers reroutes their nets and those of their
neighbours, and the egress and ingress registers that it leaves in place lost
53 to 85 ps or more to detours (more than 40 ps of slack before, -12.7 to
-44.9 ps after). Rounds 3 and 4 each closed the registers that they moved and
opened others, and the fourth ended worse than the third, so the rounds are
not converging. The egress word registers of ports 0, 1 and 7 and the ingress
registers of ports 1, 6 and 7 are placed 150 to 410 um from their partition
pins by global placement, which pulls them toward the centre, where their
other ends go. The next layout has to place the crossbar's stage 0 registers
at their partition pins before the route rather than pull them afterwards.

Checks on the fourth round's database
--------------------------------------

The project's own scripts on the fourth round's final files:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan_sim`` (top over partition build 11)
     - pass
   * - ``make fourstate_netlist``
     - pass, 0 of 25,867 samples unknown in the partition's netlist and 0 of
       254,971 in the top's
   * - ``make clock_tree``
     - fail: core_clk insertion 627.4 ps (limit 595), skew 89.2 ps; 24 symbol
       clocks at 244.4 ps and 20.7 ps at worst; TX port flops 123.1 ps
   * - ``make clock_slew``
     - pass, worst 201.6 ps at ``u_port2/scan_clk_far_buffer/A`` (shift, SS)
   * - ``make flat_timing``
     - fail: func setup -26.5 ps at SS (9 endpoints, port 1's ``d[6]``),
       shift hold -53.7 ps at FF (272 endpoints, ``u_port4/core_rx_data``
       into ``gen_port[4].rx_data``); func hold +4.1 ps at FF
   * - ``make slvt``
     - pass, 3.1% of the top's own cells, 7.4% flat
   * - ``make ir_spread``
     - pass, 0.934% VDD and 0.943% VSS against the top's 2%
   * - ``make utilization``
     - fail, 54.43% against 54% within 0.1 points (the partition's known
       miss); channels pass at 4.428 um

Sign-off without gatesim (``--out build/signoff/top_partial``) passed lock,
size, structure, equiv, design, bench (40 of 40), coverage, rtl, mutants (27
of 30 and 19 of 20, the four survivors of build 18), crossings, grid and
placement. Its timing, electrical, routing, macro, power, IR, DRC and LVS
checks had not ended after 45 minutes and were stopped with the session, so
they have no result on build 19.

What was not run
----------------

A whole sign-off run of the top took about two hours and ten minutes in
earlier builds, which did not fit in the time left after the layout, so build
19 has no whole run. Sign-off's gatesim check, which simulates the top bench
on the synthesized and final netlists, was left out. A run of every other
check on the fourth round's database (``--only`` without gatesim, ``--out
build/signoff/top_partial``) is summed up below; its figures are not
recorded in runs/signoff.csv. The third round's database of this rebuild
(``9_eco3.odb``) was not taken through the final stage again, so the third
round's final figures above are the first layout's.
