ulm_port: chains by clock leaf, own core tree, strip budgets, reset gates
=========================================================================

The partition was rebuilt twice from synthesis in this round, at eight
threads, each time through both ECO rounds to the stream:

- build A at commit 70ae96e: the tree builder's core tree, chains re-ordered
  after the tree, and the RMMI budgets that carry the top's south strip;
- build B at commit a797573: the same, with the flow's own core tree as the
  default, a reset gate at every reset flop's D from synthesis, and the core
  pinned to the outline frozen with the RTL.

Build B is the partition's layout from now on; the top was built on its
hand-off views.

Scan chains by clock leaf
-------------------------

Chains used to be stitched by location before the tree, so neighbours on a
chain hung on different clock leaves and about half of the 12,000 scan links
needed a hold buffer. The 7_cts stage now takes every chain apart once the
tree is built and links it again leaf by leaf (``flow/common/restitch.tcl``):
leaves follow a serpentine over their drivers, the flops of a leaf go
nearest-neighbour, and leaves are taken in runs of 64 with the latest clock
first, so that a link mostly goes from a later leaf to an earlier one. Each
chain keeps its domain, ports and length, and no chain ends on a
synchronizer's first stage. The stage logs now count hold buffers by cause.
From build B:

.. code-block:: text

   restitch: chain 0 on core_clk, 2255 flops on 505 leaves, 504 crossings between leaves, 25813 um between stages
   restitch: chain 7 on tx_symclk, 82 flops on 8 leaves, 7 crossings between leaves, 557 um between stages
   shift, before hold repair: hold buffers 35 on scan links, 105 on functional paths, 1217 at ports, 1357 in all
   shift: hold buffers 48 on scan links, 131 on functional paths, 1290 at ports, 1469 in all

A chain changes leaf about once a leaf (a leaf holds about eight flops),
so "a few times a chain" is not reachable; the scan wire between stages grew
from about 16 mm to about 115 mm, and global routing took it without
overflow. The chain check (``make chain_check``) reads the final database
and was seen to fail on a chain with flops of two domains and on one that
ends on a synchronizer's first stage.

Own core tree
-------------

The own tree by location replaces the tree builder's for ``core_clk``. Its
gate copies now take 8 registers within 40 um, its taps 12 loads within
30 um, far regions get a repeater past 105 um, and the balance works on each
branch's latest register. Its floor is six cells (mux, root, region driver,
node, tap, gate copy) and about 45 ps of wire, so it cannot reach the
partition's 205 ps share.

Reset gates
-----------

The four-state simulation of the netlist had left 14,496 of 25,867 samples
unknown. The cause was one structure: Yosys's ABC folded a synchronous reset
under an enable into the data cone of a toggling bit, so that D became a
function of QN and its inverse (``u_rx0_buffer.wr_pos[0]``, D = QN and not
QN), which stays unknown however long reset is held. Synthesis now maps
every synchronous reset as one AND or OR gate at D, outside ABC (894 reset
flops in the partition, 1,827 at the top). Cells grew 2.0% (25,916 to 26,441)
and area 1.0%, which would have grown the outline past its goal, so the
core is now pinned at 181.764 x 75.600 um (starting utilization 54.4%).
``signoff run --only equiv`` passed on the new synthesis against the
previous final netlist.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - build A setup / hold (ps)
     - build B setup / hold (ps)
     - build B placed cells, tree and hold cells
   * - 8_grt
     - +7.2 / +3.6
     - +7.0 / +5.5
     - 33,201, 2,165
   * - 9_eco
     - +11.8 / +9.8
     - +16.3 / +10.3
     - 33,391, 2,309
   * - 9_eco2 (placement estimates of changed nets)
     - +19.2 / +12.0
     - +16.2 / +12.0
     - 33,472, 2,386
   * - final (extracted)
     - **-76.5** / +5.7 (131 endpoints)
     - +15.7 / +8.9
     - 33,472, 2,386

Build A's second ECO round left ``u_dl_rx.u_queue.entry_data[53]`` (an INVx3
with 34 register loads) with 0.71 ns of slew once extracted, which the
round's placement estimates had not shown. Its sign-off run (stopped after
the checks below) read:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 186 pins over; worst u_dl_rx.u_queue.g_entry[50].stored[53]$_DFF_P_/D 0.7114 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.07795 ns, core_rx_ready to u_dl_rx.u_queue.head_select[106]$_SDFFE_PP0P_/D; 135 of 24388 endpoints miss
   FAIL  clocks       slew/func/TT: 64.369 ps (at most 60), u_dl_rx.u_queue.g_entry[26].stored[32]$_DFF_P_/CLK; 3 of 12029 pins over

Build B did not show the slew; the cause of build A's wire was not traced,
so an ECO round can still leave such a net, and only the final extraction
shows it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - previous layout (d78b488, runs/ulm_port_eco_2.rst)
     - build B (a797573)
   * - placed cells
     - 45,095
     - 33,472
   * - hold buffers, 7_shift and ECO rounds
     - 9,970 at 7_shift (8,094 on scan links), in a rerun of the previous flow from its 6_stitch
     - 1,547 (4.6% of cells: 48 scan link, 131 functional, 1,290 port at 7_shift, 78 in the ECO rounds)
   * - clock tree buffers
     - 2,264 and 782 dummy loads
     - 558 and 60 dummy loads (the own tree's gate copies are counted as gates)
   * - core_clk insertion inside the partition, stage report
     - 313.6 to 389.5 ps
     - 204.5 to 268.4 ps, skew 63.9 ps (final report); target 205 ps
   * - setup, final report (core_clk, tx_symclk)
     - +10.5 ps (sign-off), TX +14.0 ps
     - +15.7 ps, TX +23.1 ps with the strip's 54 ps in the budget
   * - four-state simulation, synthesized netlist
     - 14,496 of 25,867 samples unknown
     - 0 of 25,867

Not done: the partition's core tree stays over its 205 ps share (268.4 ps in
the final report), and the hold buffers at the ports (1,290) come from the
north-edge budgets, which give a minimum delay of 0 against the mean clock
arrival.

ECO rerun with the scan clock buffer
------------------------------------

The ECO stage of commits 4263be9 and 5f7a6cc buffers the clock muxes far
from the scan clock's AND gate. It was run again on build B's routed
database, in a build folder of its own (``make -o build/ulm_port/9_eco.odb``
for the second round, after the first round's fix). The first round put the
four muxes behind ``scan_clk_far_buffer``. Sign-off's electrical check on
the result (``--only electrical,slack,ir``) no longer lists the muxes, but
finds another net over the limit:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 55 pins over; worst _34057_/B2 0.4391 ns (at most 0.32), _34161_/A1 0.4391 ns (at most 0.32)
   PASS  slack        45 of 45 items passed

That net (``net3928``, a BUFx5 with 20 loads) was within the limit in build B
and was routed again by the ECO as a neighbour of changed cells. Build A's
second round left a net the same way. Build B stays the partition's layout;
the cause of the long rerouted wires is open.
