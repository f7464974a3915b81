ulm_port whole sign-off run
===========================

This is the first whole ``signoff run signoff/ulm_port.toml`` of the
partition, on the routed database of *ulm_port clock trees, global and
detailed route* (section *Routed run on the frozen RTL*), built from commit
bca65fc's RTL with the flow of commit 6b67f8a. It took 18 minutes. The
verdict was ``SIGNOFF FAIL ulm_port (not signed off): 23 passed; failed:
gatesim, structure, crossings, slack, electrical, record``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, size, equiv, rtl
     - pass (mutants: 30 of 30 and 19 of 20 control)
   * - placement, macros, grid, routing, parasitics, corners
     - pass
   * - drc, lvs
     - pass (the SRAM is a black box with its LEF pins, since the kit has no
       layout of it; 20,370 markers in 13 rules that stock blocks break too
       are not judged; the deck ran on 36 of 152 windows)
   * - power, ir
     - pass: 22.0 mW, drop 0.50% on VDD and 0.48% on VSS (limit 1%)
   * - clocks, constrained, exceptions, sdc, goals
     - pass
   * - slack
     - fail (setup and hold, below)
   * - electrical
     - fail (slew and port buffers, below)
   * - crossings
     - fail (configuration names, below)
   * - structure
     - fail (16 unread inputs)
   * - gatesim
     - fail (2 of 24; the benches judge outputs before reset)
   * - record
     - error: runs/signoff.csv has no row for ``ulm_port`` yet
   * - antenna, frozen, rebuilt, levels, faults
     - not applicable

Misses by class
---------------

Setup. One group, the partition's own (runs/ulm_port_route.rst):

.. code-block:: text

   fail setup/func/SS: -0.020193 ns (at least 0), core_rx_ready to u_dl_rx.u_queue.head_select[4]$_SDFFE_PP0P_/D; 14 of 24388 endpoints miss, by 0.1569 ns in all

Hold. The functional misses are 3 ps on scan inputs. In shift, the
synchronizers' own first stages miss against their ``d`` registers, and
``scan_out[7]`` misses its output hold:

.. code-block:: text

   fail hold/func/FF: -0.003162 ns (at least 0), u_deskew.word_data[31]$_DFF_P_/QN to u_rx0_buffer.armed$_SDFF_PN0_/SI; 3 of 24388 endpoints miss, by 0.003844 ns in all
   fail hold/shift/SS: -0.030361 ns (at least 0), u_rx0_buffer.u_sync_active.d$_DFF_P_/QN to u_rx0_buffer.u_sync_active.stage[0][0]$_DFF_P_/D; 56 of 24385 endpoints miss, by 0.7696 ns in all
   fail output_hold/shift/SS: -0.022905 ns (at least 0), u_tx_fifo.rd_gray[1]$_SDFF_PN0_/QN to scan_out[7]; 37 of 189 endpoints miss, by 0.1894 ns in all
   fail hold/shift/FF: -0.018501 ns (at least 0), u_rx1_buffer.u_sync_active.d$_DFF_P_/QN to u_rx1_buffer.u_sync_active.stage[0][0]$_DFF_P_/D; 55 of 24385 endpoints miss, by 0.4757 ns in all

The shift-mode hold stage of the flow (``7_shift``) repairs the SI links,
but these D paths run between two domains' trees, which shift joins at
``scan_clk``; the flow repairs them against placement parasitics only.

Slew and port buffers:

.. code-block:: text

   fail slew/func/SS: 12 pins over; worst _27706_/A1 0.7073 ns (at most 0.32), _27705_/A1 0.6954 ns (at most 0.32)
   fail port_buffers: 13 ports meet logic with no buffer or pad between: core_rst_n, core_rx_ready, reg_addr[0], reg_addr[1], reg_addr[2] and 8 more

Thirteen input ports with wide fan-out (the reset, the ready and the register
address among them) drive their logic with no buffer at the port.

Crossings. The entries of signoff/ulm_port.toml name the RTL's registers
(``wr_gray``, ``wr_active``), which synthesis merged into the
synchronizers' ``d`` registers, and the PHY lane status and the domain-run
bits reach the symbol domains' reset synchronizers with no entry:

.. code-block:: text

   fail unlisted/func: 25 crossings with no [[crossing]] entry: phy_rx_lane_up[0] (asynchronous) to u_rx0_reset.release_n (rx_symclk0), phy_rx_lane_up[1] (asynchronous) to u_rx1_reset.release_n (rx_symclk1), rx_domain_run[0] (core_clk) to u_rx0_reset.release_n (rx_symclk0) and 8 more
   fail synchroniser/u_rx0_buffer.wr_gray: u_rx0_buffer.wr_gray, u_rx1_buffer.wr_gray, u_tx_fifo.wr_gray: matches no crossing that an earlier entry has not taken
   fail qualified/u_rx0_buffer.g_entry*: rmmi_tx0_ctrl[0] takes u_tx_fifo.g_entry[*].value with no select, enable or clock gate that follows from a listed synchroniser out of core_clk
   fail reset/core_rst_n: core_rst_n to ack_seq[0]: stage 1 of 2 (ack_seq[0]) must feed one flip-flop of its own clock and nothing else

``core_rst_n`` is synchronous to ``core_clk`` in the partition, so its
``reset`` entry is wrong: it is timed as an input and belongs to no crossing.
The entries are to be written again from the netlist's names, with the
synthesis keeping the Gray registers' names.

Structure. Sixteen bits of ``reg_wdata`` (bit 16 upward) are read by no
register of the partition; they need an ``[[allow]]`` entry with the
register map as the reason, or the register port narrowed.

Gate-level simulation. Every run fails at time 0 on both netlists:

.. code-block:: text

   BENCH FAIL 0 reg_ack 1, expected 0
   BENCH FAIL 0 reg_rdata c5afa106 outside a read

The bench judges the register port at the first clock edge, before any flop
has seen the synchronous reset, and gatesim starts from random states. The
bench is wrong here; the later failures of each run are hidden behind these.

Own scripts on the same database
--------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan_sim LEVEL=ulm_port SCAN_DB=build/ulm_port/final.odb``
     - PASS: 8 chains, longest 2,255 flops, 2,319 shift cycles
   * - ``make gray_bus``
     - PASS at SS: worst delay 365.2 ps (``u_tx_fifo.rd_gray``, limit 600),
       worst skew 42.0 ps (limit 120)
   * - ``make fourstate`` (RTL of both levels)
     - PASS: no control output unknown in 2,000 core cycles after reset
   * - ``make utilization slvt OWN_TOP_ODB=build/ulm_top/7_cts.odb``
     - PASS: starting utilization 54.08% (54% within 0.10 points), channels
       4.428 um, SLVT 0.2% of the partition, 2.7% of the top's own cells and
       0.5% flat
   * - core clock insertion inside the partition (from the flow's report)
     - 313.6 to 389.5 ps against the 205 ps share of the 595 ps budget

The flat timing, clock tree, clock-slew and IR-sum scripts need the top's
final database, which this pass did not reach, so they were not run.

Configuration fixes after the run
---------------------------------

The crossing entries were written again from the netlist's names
(crossings/crossings.tsv of the run): the Gray position registers as
synthesis names them, the TX read position's merged top bit, the PHY lane
status and the domain-run bits into the symbol domains' reset synchronizers
as ``reset`` entries, and the core-side synchronizers' clear under
``gated_by``. ``core_rst_n``, which is synchronous to ``core_clk`` in the
partition, is no longer named as a crossing. The sixteen unread write bits
are listed under ``[[allow]]``.
``signoff run signoff/ulm_port.toml --only crossings,structure`` on the same
database then passed both checks (crossings 8 of 8 items, structure 7 of 7),
so their rows left signoff/pending.

The gate-level failures came from the benches: their register-port check and
the device model's view of the TX lanes judged power-up values before the
first clock edge in reset. With those checks starting after that edge,
``signoff run signoff/ulm_port.toml --only gatesim`` on the same netlists
passed 24 of 24 items (12 runs on each netlist from three random starts and
from all ones), and a copy of the register block that holds ``reg_ack`` high
in reset still fails the checker from the second edge. The gatesim row left
signoff/pending.

Whole run after the ECO stage
-----------------------------

The partition was rebuilt through the ECO stage (runs/ulm_port_eco.rst,
commit ecd55a0) and signed off again with ``signoff run
signoff/ulm_port.toml --record``, which wrote the run's figures to
runs/signoff.csv:

.. code-block:: text

   OPEN  slack        44 of 45 items passed, 431 s
           fail output_hold/shift/FF: -0.00158 ns (at least 0), rmmi_tx1_data[30]$_SDFF_PN0_/QN to rmmi_tx1_data[30]; 3 of 189 endpoints miss, by 0.002871 ns in all
   SIGNOFF OPEN ulm_port (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, electrical, crossings, structure, gatesim, DRC,
LVS, IR and mutants among them. Setup slack is +0.4 ps and functional hold
at FF +3.2 ps. The one open item is shift-mode output hold at FF on three TX
outputs, listed in signoff/pending. The Gray-bus script, changed to take its
buses from the SDC's bounded multi-bit synchronizers, passes on this layout:
four buses, worst delay 391.2 ps, worst skew 34.2 ps (``make gray_bus``).
The top's run of the same pass used the partition's views from before the
ECO stage (runs/ulm_top_route_2.rst).
