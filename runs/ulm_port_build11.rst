ulm_port: builds 10 and 11, the partition on the TX path mends
===============================================================

Build 10 is the partition built by ``make final gds handoff_port
LEVEL=ulm_port`` from an empty build folder on the RTL of commit 276fad6,
which puts the ALIGN run of a lane start ahead of every other word and lets
hibernate end with any ``AFC_TIMEOUT``. Build 11 is the same on the RTL of
commit 04cad46, which also lets frames leave with any ``AFC_TIMEOUT``, with
the flow of commit c3f863e. Figures are from the stage reports (SS, 5% OCV,
the SDC's uncertainties; extracted parasitics from the first ECO round on)
and from ``signoff run``.

Build 10
--------

Build 10 routed with 0 violations and closed in its third ECO round: final
stage setup +27.3 ps, hold +6.7 ps, 33,543 placed cells (26,356
synthesized). A whole ``signoff run signoff/ulm_port.toml --record`` on it
read ``SIGNOFF FAIL`` with 26 passed, on two checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst _35582_/A1 0.32 ns (at most 0.32)
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=scan: fails from seed2, seed3, ones: BENCH FAIL 35000 payload word 7d688c2d1985594f outside a frame
           fail final/test=scan: fails from ones: BENCH FAIL 96000 bad word ff_ffffffffffffffff from the port

The slew was 320.022 ps against the library's 320 ps, on a net that the
third round's routing had made longer; the ECO now repairs slew to 313.6 ps
(``ECO_MAX_SLEW_PS``, commit 90d8502). The scan run's fails were the port
bench's: it left the device model strict about the TX lanes once the core
reset was released, while in test mode the TX side runs from power-up and can
send a word before the reset, depending on the random initial state of the
netlist's flops. The bench now keeps the model tolerant in test mode. The
ECO rounds were run again on build 10 with the slew margin and closed at
setup +27.4 ps and hold +5.3 ps; that layout was not signed off, since the
RTL changed again.

Build 11
--------

.. list-table::
   :header-rows: 1

   * - stage
     - placed cells
     - core_clk setup (ps)
     - core_clk hold (ps)
     - tx_symclk setup (ps)
   * - tree (7_cts)
     - 32,406
     - +8.2
     - +2.8
     - +32.3
   * - global route (8_grt)
     - 33,159
     - +5.7
     - +6.0
     - +20.0
   * - ECO round 1, its own report
     - 33,368
     - +13.0
     - +11.0
     - +34.0
   * - ECO round 2, its own report
     - 33,709
     - +12.6
     - +12.0
     - +37.8
   * - ECO round 3, its own report
     - 33,732
     - +12.9
     - +12.0
     - +37.8
   * - final stage on round 3
     - 33,732
     - -56.7 (63 endpoints)
     - +8.5
     - +37.8
   * - final stage on round 4, usual margins
     - 33,738
     - -12.0 (3)
     - +8.3
     - +37.8
   * - final stage on round 4, RX port registers tight
     - 33,738
     - -8.1 (2)
     - +8.6
     - +37.8
   * - final stage on round 5
     - 33,745
     - -6.4 (16)
     - +8.6
     - +37.8
   * - final stage on the threshold swaps (build 11)
     - 33,745
     - +1.6
     - +8.6
     - +37.8

Each ECO round starts from the extracted parasitics of the routed database
before it, and its own report reads +12.6 to +13.0 ps; routed and extracted,
the rounds after them started from -35.1, -37.3 and -56.8 ps (rounds 1 to
3). The misses were all on paths from
the ``core_rx_ready`` and ``core_rst_n`` inputs through the RX queue's ready
and reset nets, whose buffers drive 33 to 59 loads each, into
``head_select``, ``head``, ``core_rx_data`` and ``core_rx_sof``:

.. code-block:: text

   -56.7 core_rx_ready -> core_rx_sof$_SDFFE_PP0P_/D        (final stage on round 3)
     place3304/Y (BUFx5, 32 loads, 70.0 fF) 72.8 ps, place3299/Y (BUFx5, 33 loads, 53.8 fF) 227.9 ps
    -8.1 core_rx_ready -> u_dl_rx.u_queue.head[1]$_SDFFE_PP0P_/D   (round 4)
     place3301/Y (BUFx6f, 52 loads, 79.3 fF) 94.7 ps, then an OAI21x1 at 117.8 ps
    -6.4 core_rst_n -> u_dl_rx.u_queue.head_select[88]$_SDFFE_PP0P_/D (round 5)
     place3344/Y (BUFx5, 59 loads, 58.5 fF), then an AND2x2 at 163.6 ps

Two causes add up. The resizer times a net whose driver it resizes with a
placement estimate, which on these nets reads up to 50 ps fast (round 4
repaired the ready paths to +12.4 ps with 40 ps over the SDC's uncertainty,
and ``core_rx_data[41]`` then read -0.4 ps). And each round routes again the
nets beside the cells that it changes, and beside any pin where the router
stopped with DRT-1231: in round 3 the router stopped twice, and the ready net
``net3303`` came back with 43.2 fF of wire instead of 34.7. Rounds 4 and 5
met more of the RX port's registers with the tight margin
(``flow/common/stage.mk``) and each narrowed the miss, without closing it.

The last stage, ``9_vt`` (``flow/common/eco_vt.tcl``), changes no wire: it
extracts the routed database, times it with those parasitics, and swaps the
cells on every path under 8 ps to the SLVT cell of the same size, which has
the same footprint and pins. A swap is kept only while the hold slack
through the cell stays at 14 ps or more; hold and port buffers are left
alone. It swapped 27 cells (23 AND2x2, one each of OAI21x1, BUFx3, BUFx5 and
BUFx16f) in one pass and read +1.9 ps; the final stage, extracted again,
reads +1.6 ps. OpenSTA's cached worst slack read -1032.7 ps after the swaps
while every path group's worst path met, so the stage takes its figures from
a path search.

The core clock inside the partition reads 207.2 to 266.2 ps with 59.0 ps of
skew, the TX port flops 127.1 to 132.3 ps, the RX lanes 240.9 to 253.5 and
217.8 to 238.5 ps.

.. image:: ulm_port_build11.png
   :alt: ulm_port build 11 after the final stage

Sign-off
--------

A whole ``signoff run signoff/ulm_port.toml --record`` on build 11 (commit
c39ed77, 07:01 to 07:17 UTC on 30 December 2026) gave:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 130 s
   PASS  electrical   13 of 13 items passed, 160 s
   PASS  slack        45 of 45 items passed, 164 s
   PASS  drc          3 of 3 items passed, 474 s
   PASS  mutants      2 of 2 items passed, 583 s
   PASS  ir           2 of 2 items passed, 588 s
   PASS  gatesim      24 of 24 items passed, 961 s
   SIGNOFF PASS ulm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - build 9
     - build 11
   * - setup, func, SS
     - +15.9 ps
     - +1.9 ps
   * - hold, worst of both modes and corners
     - +2.1 ps
     - +6.1 ps (shift, FF); func +12.0 ps at FF
   * - static IR, VDD and VSS
     - 0.801% and 0.833%
     - 0.814% and 0.843%
   * - worst slew
     - 303.0 ps
     - 306.9 ps (``_25238_/A``, SS)
   * - synthesized cells
     - 26,339
     - 26,400
   * - port words a cycle, NAC to replay
     - 1.000, 17.9 cycles
     - 1.000, 17.9 cycles idle and 24.9 at a frame boundary
   * - mutants, all and control
     - 96.7% and 95%
     - 96.7% and 95%

Two mutants survive. ``rtl/common/ulm_sync.sv:18`` with the reset value
stuck at 0 in ``u_tx_fifo.u_sync_quiet``: the quiet acknowledge's own
synchronizer in ``core_clk`` resets to 1 with the TX FIFO's core half, so the
mutant shows only as a quiet acknowledge that reads 0 for two TX clocks after
a TX reset that ends while the hibernate manager asks for quiet. A trial run
of the hib run with hibernate entry requested while ``CTRL.tx_reset`` was
held did not tell the mutant from the RTL, and no test was kept.
``rtl/port/ulm_elastic_buffer.sv:52``, ``wr_addr[2]`` stuck at 0 in the hold
of the cycle after a reset: the lane's reset synchronizer holds the writer in
reset for at least two of its clocks, and the second resets the address, so
a one-cycle reset, the only input that shows the mutant, cannot reach the
buffer inside the port. Both stand as weaknesses in the README.

The hand-off views for the top were written from this build, one OpenROAD
session a corner.
