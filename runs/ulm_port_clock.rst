ulm_port core clock tree built by the flow
==========================================

The routed partition's core clock reaches its registers 314 to 390 ps after
the ``core_clk`` pin, against the 205 ps share of the specification's 595 ps.
These runs read that tree and replaced the tree builder's core clock with one
that the flow builds itself. They went through ``7_cts``, ``7_shift`` and
``8_grt`` in a separate build folder with 3 threads. Detailed routing, the
final views and sign-off have not run on the new tree.

Cause
-----

On ``7_cts.odb`` of the routed run the tree builder clocks the 175 clock
gates early and then delays the 1,381 free registers by about six buffers to
meet the gated ones. Below each gate it spreads three levels of buffers over
registers that placement has laid out by bit across the whole partition, so
a gated register sits behind the mux, the root buffers, the gate and three
more levels. The balancing and the deep gated branches are most of the
360 ps.

New tree
--------

``flow/common/cts_core_tree.tcl``, chosen with ``make CORE_TREE=own``
(settings in ``flow/ulm_port/core_tree.mk``), takes the core clock's loads
off before the tree builder runs (which still builds the three symbol clocks) and builds
the core tree by location:

- each gate is copied once for every group of at most 16 of its registers
  within 60 um of half-perimeter, so that a gate copy drives its registers
  directly (175 gates became 1,242 copies of ``ICGx5``, each with the
  original's enable and test enable);
- the free registers get ``BUFx12f`` leaf buffers, 24 sinks and 60 um each,
  and each SRAM a leaf buffer of its own;
- taps take up to 24 leaves within 40 um, nodes above them up to 16 loads,
  and 16 region drivers beside the mux feed the regions of the partition;
- each region driver, then each tap, whose registers' mean arrival lies a
  26 ps step or more ahead of the latest gets a ``BUFx4`` at its input, one a
  pass.

The tree is SLVT (about 1,400 cells, 4% of the partition's). The stage fails
if the new tree does not reach every register and SRAM that the core clock
reached before.

Results
-------

Core clock latency from the ``core_clk`` pin at SS, with the stage reports
of the routed run's flow (commit bca65fc) and of the new tree:

.. list-table::
   :header-rows: 1

   * - figure
     - tree builder, 7_cts
     - own tree, 7_cts
     - tree builder, 8_grt
     - own tree, 8_grt
   * - core_clk min / max / mean (ps)
     - 321.9 / 388.0 / 359.6
     - 194.1 / 242.2 / 220.4
     - 328.7 / 402.5 / 372.1
     - 199.0 / 253.8 / 228.3
   * - core_clk skew (ps)
     - 66.1
     - 48.1
     - 73.8
     - 54.8
   * - core_clk setup / hold WNS (ps)
     - -10.1 / -2.8
     - +10.0 / +2.4
     - +5.7 / +6.0
     - +7.7 / +6.0
   * - placed cells (tree and hold cells)
     - 38,990 (11,727)
     - 33,398 (4,745)
     - 41,399 (13,608)
     - 34,624 (5,417)
   * - utilization
     - 65.0%
     - 61.5%
     - 67.2%
     - 63.2%

The symbol clocks are as before (tx 112.4 to 118.4 ps with the TX port
flops at most 118.2 ps, rx 194.1 to 223.5 ps at global route). Hold repair
added 4,381 buffers in the tree stage, 269 in the shift stage and 403 at
global route; with the tree builder the tree and hold cells numbered 13,608
at global route. Global route
had no overflow (34.65% of the resources).

Open
----

- The latest register is still 254 ps at global route, 49 ps over the
  205 ps share, and the mean 228 ps. Most of what is left is the mux, the
  root, the region drivers' long wires and the gate copies.
- The default stays the tree builder, so the routed partition, its views and
  both sign-off runs of this pass were made with the tree builder's core
  clock. After the runs above, the new tree's nets were named ``clknet_core_*``
  apart from their buffers (``clkbuf_core_*``), since a net named like an
  instance loses its parasitics in SPEF; the runs used equal names. The new tree has not been routed
  in detail, streamed or judged by sign-off (equivalence and structure with
  the copied gates included), and the top has not been balanced to it.
