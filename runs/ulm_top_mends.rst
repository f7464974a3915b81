ulm_top: build 18, the top on the mended RTL
============================================

Build 18 is the top built by ``make final gds LEVEL=ulm_top`` from an empty
build folder on partition build 9's hand-off views (runs/ulm_port_mends.rst),
with the RTL of commit 87c704d and the flow of commit 04baec6. The RTL takes
``hresetn`` as the AHB-Lite slave's synchronous reset, and the flow is build
15's with two changes: the scan enable and test mode trees' branch buffers
cover 150 um tiles instead of 300 um (build 15 read 329.8 ps of slew at FF at
six leaf inputs), and the shift stage finds the clock muxes' scan inputs
through buffers. It also carries the free-track pin repair of commit 68fd945
in a whole build for the first time.

Three attempts stopped early
----------------------------

The first attempt timed ``hresetn`` as an AHB-Lite input (2.0 ns) and kept
the 600 ps maximum delay from the pin to the core clock's reset synchronizer
of the register handshake. OpenSTA starts that bound at the input delay, so
global route read:

.. code-block:: text

   u_handshake_reset_sync.release_n$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)  624.7 2308.6 -1683.9 (VIOLATED)
   u_crossbar.gen_port[0].gen_stage[0].gen_rx.u_rx_data.d[11]$_DFF_P_/D        1266.2 1302.5  -36.3 (VIOLATED)

A bound of 2600 ps (the second attempt, stopped at the tree stage) broke the
specification's limit of 0.6 ns on maximum delays in early sign-off (``fail
limits/func: set_max_delay: 2.6 (at most 0.6)``), which also asked for a port
budget for ``hresetn``. Commit 87c704d registers ``hresetn`` in ``hclk``
(``bus_reset_n``) ahead of the core clock's synchronizer, so the crossing
starts at a register under the usual 600 ps bound from ``hclk``, and adds
``hresetn`` to the sign-off configuration's AHB-Lite port budgets. Early
sign-off on the synthesized netlist then passed sdc (48 of 48), constrained
and exceptions.

The third attempt stopped in the shift stage:

.. code-block:: text

   Error: shift_hold.tcl, 199 shift: no input of _42321_ is driven from scan_clk

Synthesis now shares one ``test_mode`` and ``scan_clk`` gate between the
hclk and core_clk muxes, and the tree stage's repair had put a max-length
buffer (``max_length24108``) on the ``scan_clk`` net ahead of it. Commit
04baec6 follows up to four buffers back to the port buffer's net; on the
attempt's tree database the stage then ran through, with 16 and 39 delay
buffers on the two muxes' scan inputs.

Build 18
--------

Global route: no overflow. The stage's log reads ``worst slack max -113.3``
after its repair on global-route estimates. Read again in an OpenROAD
session on ``8_grt.odb`` with the trunk's estimate, the worst setup paths
are port 0's egress word register, as in builds 13 and 15, and nothing else
fails:

.. code-block:: text

   u_crossbar.gen_port[0].gen_stage[0].gen_rx.u_rx_data.d[23]$_DFF_P_/D 1249.9 1268.7 -18.8 (VIOLATED)
   u_crossbar.gen_port[0].gen_stage[0].gen_rx.u_rx_data.d[11]$_DFF_P_/D 1263.6 1281.8 -18.2 (VIOLATED)
   u_crossbar.gen_port[0].gen_stage[0].gen_rx.u_rx_data.d[34]$_DFF_P_/D 1263.8 1267.5  -3.7 (VIOLATED)
   u_port2/reg_addr[2] (ulm_port)                                        877.0  870.8    6.2 (MET)

Route: 0 violations, and the route's macro pin repair reported ``0 macro
pins without a wire, 0 left``, so bank 3's ``wd_in[58]``, left open by builds
13 and 15, has its wire. Extracted at the first ECO round's start: setup
-67.6 ps and hold -17.9 ps; that round's repair (43 setup endpoints, 93 hold
buffers) ended at 0.0 and +6.0 ps on its estimates, and its route at 0
violations after three passes (176, 3, 0). The second round started at
-182.9 ps of setup and +4.4 ps of hold on its extraction, with 5 of the 71
trunk taps late after trimming, and its repair ended at -15.6 ps; its route
ended at 0 violations after four passes (4,898, 248, 80, 0). The second round
is the top's last (``ECO_LAST``).

Final stage (extracted, SS with the late derate for setup, SS and FF for
hold; ``build/ulm_top/final_report.txt`` and ``final.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - build 15
     - build 18
   * - setup, core_clk
     - -53.5 ps (port 0's egress word register)
     - -13.5 ps
   * - maximum-delay group
     - met
     - -9.1 ps, ``u_ahb_regs.held_block[0]`` into ``answer_rdata[0]`` (the
       600 ps bound on the held request fields into the core clock), and
       -2.2 ps and less into ``irq_enable``
   * - hold, SS and FF
     - +18.7 and +4.7 ps
     - +18.4 and +3.9 ps (core_clk), +19.1 and +6.1 ps (hclk)
   * - TX symbol clock setup at the pins
     - +22.5 ps
     - +73.4 ps worst over the ports
   * - core clock insertion and skew, SS
     - 618.3 ps, 94.3 ps
     - 623.4 ps, 97.1 ps (the top's registers 540.1 to 596.3 ps, the
       partition pins 343.1 to 358.0 ps plus 183.1 to 265.4 ps inside)
   * - SRAM pins without a wire
     - 1 (bank 3's ``wd_in[58]``)
     - 0

.. image:: ulm_top_build18.png
   :alt: ulm_top build 18 after the final stage

The second round's final stage and stream were written at 03:00 UTC on 29
December. Build 18 as the rest of this record describes it adds a third ECO
round (``9_eco3``, commits db364ed and 7dccd3e) on that database.

Sign-off on the second round
----------------------------

A whole sign-off on the second round's stream (``signoff run
signoff/ulm_top.toml``, sign-off 1.6d) ended ``SIGNOFF FAIL ulm_top (not
signed off): 22 passed; failed: gatesim, crossings, parasitics, electrical,
exceptions; open: ir, slack, record``. Three of the fails were rows of
signoff/pending that nothing failed under any more (bank 3's open SRAM pin,
the scan enable leaves' slew and the removed RMMI shift cuts), so the rows
went. The ``close`` run of the top bench failed from seed 3 at RTL as well as
on both netlists: a random frame for port 2 ended two cycles before its
``host_space`` closed, so no word was in flight, and the run now starts a
maximum-size frame with the exit write (commit dd788cc). The shift-mode
crossing entry named ``bus_reset_n``, which crosses nothing in shift; with
``core_rst_n`` alone, ``--only crossings`` passed 8 of 8. DRC, LVS, grid,
power and clocks passed. The timing read:

.. code-block:: text

   fail setup/func/SS: -0.013494 ns, u_port7/core_rx_data[22] to u_crossbar.gen_port[7].gen_stage[0].gen_rx.u_rx_data.d[22]$_DFF_P_/D; 24 of 22826 endpoints miss
   fail hold/shift/FF: -0.023176 ns, u_ahb_regs.held_index[2]$_DFFE_PP_/QN to reg_addr_centre[2]$_DFFE_PP_/D; 12 of 20583 endpoints miss

Two causes
----------

The held AHB-Lite fields (``u_ahb_regs.held_*``) go from ``hclk`` registers
into core clock registers under a 600 ps bound in the functional mode. In
shift both groups take ``scan_clk``, the core registers through the core
trunk and the hclk registers through a line of 39 BUFx2 cells on the hclk
mux's scan input, which the shift stage balanced against the trunk at SS. The
trunk's delay is mostly wire and hardly changes from SS to FF, the line's is
all cells: at FF the hclk registers took ``scan_clk`` at 481.9 ps and
``reg_addr_centre[2]`` at 656.0 ps. Every shift session of the ECO put hold
buffers on the held fields for that 174 ps, and every functional session
then missed the 600 ps bound at SS on the same paths (-9.1 ps after the
second round, -67.0 ps once the third round's shift session had added two
more). Sizing could not serve both corners. A trial that lengthened the line
instead failed core-to-hclk hold at SS after three buffers (-16.1 ps at
``u_ahb_regs.u_acknowledge_sync.stage[0][0]``), since its 20 ps at FF are 55
ps at SS.

Port 7's egress word register (``d[22]``, the register beside the partition
in the RTL) sat 450 um west of its partition pin behind eight repair buffers,
with 709.6 ps to spare at its output. Global placement had pulled it and its
neighbours to the centre, where their outputs go.

The third round
---------------

Two sessions run between the round's shift and functional sessions:

* ``eco_scan_tap.tcl`` gates the hclk mux's scan input from the nearest core
  clock leaf (``clknet_leaf_12_core_clk_tap_31_out``, 9.2 um away) with
  ``test_mode`` in a new AND2, removes the delay line, repairs shift hold on
  the new arrivals (-71.9 ps at ``bus_reset_n``, the hrdata scan inputs and
  data pins, to +6.0 ps) and then removes each hold buffer after the held
  registers whose paths keep the hold margin without it: 538 of 539.
* ``eco_pull.tcl`` moves each register that is within 15 ps of setup at D,
  has at least 300 ps at QN and sits behind three or more single-load
  buffers, to the middle of that chain, with the clock and scan enable of the
  nearest register on an ungated core leaf. It moved 13 registers (ports 0, 1
  and 7's egress words) 161 to 364 um, repaired slew on their new nets, and
  repaired setup with a 10 ps margin: -338.0 ps after the moves (their
  outputs unbuffered), +10.2 ps after. The nets of the moved registers are
  marked as changed in the round's record, so that the functional session
  estimates them: a first attempt without that read 1,265.7 ps of slew at the
  moved registers' scan inputs and -49.5 ps of setup after the functional
  session, and was stopped in its route.

The functional session then read +4.2 ps of setup and +6.0 ps of hold and
added 271 cells and resized 36. The route stopped twice at a pin without
access point (DRT-1231) and passed the third time, with 6,022, 196, 92, 1, 1
and 0 violations; no macro pin was left without a wire.

Final stage on the third round (extracted; ``final_report.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - second round
     - third round
   * - setup, core_clk (SS)
     - -13.5 ps
     - +2.1 ps
   * - maximum-delay group (SS)
     - -9.1 ps
     - +110.2 ps
   * - hold, core_clk, SS and FF
     - +18.4 and +3.9 ps
     - +17.4 and +4.5 ps
   * - hold, hclk, SS and FF
     - +19.1 and +6.1 ps
     - +19.4 and +6.0 ps
   * - TNS (SS)
     - -83.0 ps
     - 0.0 ps

The final stage's clock line for ``core_clk`` now counts the hclk registers
too (OpenSTA's ``all_registers -clock`` follows the new gate whatever the
case analysis on ``test_mode``), so its insertion and skew figures are not
read here.

Sign-off on the third round
---------------------------

A whole sign-off with ``--record`` on the third round's stream ended:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 3671 s
   OPEN  ir           0 of 2 items passed, 6627 s
           fail drop/VDD: 3.1327 % (at most 2), 21.9 mV at u_port1 (284.634, 41.397)
           fail drop/VSS: 3.1927 % (at most 2), 22.3 mV at u_port0 (96.282, 41.013)
   SIGNOFF OPEN ulm_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +2.1 ps and hold +4.5 ps over 44,907 timed endpoints; gatesim (22
of 22), crossings, electrical, parasitics, exceptions, DRC and LVS pass. The
IR item is the ``tool:`` row of signoff/pending, with the same figures as
on the second round. runs/signoff.csv holds the run's 16 recorded figures.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan_sim`` (final databases of both levels)
     - pass, 72 chains, 2,315 shift cycles
   * - ``make fourstate_netlist``
     - pass, 0 of 25,867 and 0 of 254,971 samples unknown
   * - ``make clock_tree``
     - fail, core clock 627.8 ps of insertion (595), skew 87.7 ps; symbol
       clocks 250.1 ps and 18.1 ps, TX port flops 125.4 ps
   * - ``make flat_timing``
     - fail, func setup -15.4 ps at SS (20 endpoints into ``u_port2``),
       shift hold -62.1 ps at FF (111 endpoints from ``u_port4/core_rx_data``)
   * - ``make ir_sum``
     - fail, 3.934% VDD and 4.025% VSS against 3%
   * - ``make gray_bus``
     - pass, 311.4 ps and 42.6 ps

``make clock_tree`` first read 508.2 ps of skew, since ``all_registers
-clock`` counts the hclk registers as core clock sinks through the new gate;
the script now leaves out registers of another clock (commit 77e0c17). The clock table's script has the same fault and was not rerun.
``make ir_spread``, utilization and SLVT were not run on this layout.
