ulm_port clock trees
====================

These runs build the partition's clock trees (``flow/common/cts.tcl``) on the
placed database of runs/ulm_port_place_4.rst and compare settings of the
tree builder. Insertion is the latest arrival of the rising edge at each
register's clock pin at SS with the 5% late derate, on placement parasitics
with the clock estimated on M5, from the stage report
(``build/ulm_port/7_cts_report.txt``). Clock gates are not counted as sinks.
The first three runs were made on the database before the scan chains were
stitched, the last two after.

Every run moves the clock mux of each domain (an AO21 after synthesis) into
the row beside its pin, sizes it to AO21x2 and builds the trees with LVT
buffers (BUFx12f at the root, BUFx4 to BUFx12f below) at sink clustering.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - core_clk insertion (ps)
     - core_clk skew (ps)
     - hold buffers
   * - r1
     - stock balancing; the SRAM clock pins were hung on a leaf of the
       clock-gate tree 71 and 81 um away
     - 328.5 to 434.5
     - 106.0
     - 1,975
   * - r3
     - no balancing of the clock-gate tree against the register tree
       (``-no_insertion_delay``)
     - about 190 (free) and 370 (gated), from the tree builder's report
     - about 180
     - stopped at setup repair, -112.6 ps
   * - r4
     - stock balancing; SRAM clock pins on the nearest register leaf, 5.6 um
     - 328.5 to 385.8
     - 57.3
     - 1,401
   * - r5 (stitched)
     - sink clusters of 30 within 40 um, clock-gate clusters of 8 within 40 um
     - 319.3 to 389.1
     - 69.7
     - 8,808
   * - ulm_port (stitched)
     - as r4
     - 328.4 to 384.3
     - 56.0
     - 8,393

The symbol clocks are the same in every run: ``tx_symclk`` 109.8 to 117.7 ps
(the 66 TX port flops 109.8 to 116.6 ps), ``rx_symclk0`` 201.0 to 212.1 ps
and ``rx_symclk1`` 186.8 to 203.8 ps. All three are within their 350 ps and
80 ps, and the TX port flops within their 250 ps.

The core clock misses its 205 ps. The tree builder puts the 175 clock gates
on a tree of their own and the 1,511 free registers on a second one, and
then delays the second to meet the first. The latest gated register of r4
is reached through the mux (48.8 ps), the root buffer (36.0 ps), two delay
buffers (40.1 ps), two levels to the gate (71.6 ps), the gate (39.0 ps), three
levels below the gate for its 16 to 66 registers (81.8 ps) and the wire
(7.5 ps). The free registers get six delay buffers (110 ps) ahead of their
own five levels. Without that balancing (r3) the free registers come at
190 ps and the skew is 180 ps, which setup repair cannot absorb. Smaller
clusters (r5) did not shorten the gated branch. A gated branch within 205 ps
needs one level below each gate and at most two above it, which the tree
builder does not produce by its settings; that is open.

Stitching the chains by location adds about 6,000 scan links between
neighbours on different leaves, each held by a hold buffer (from 1,401 to
8,393 hold buffers), because SDFHx1's SI hold checks stay active with
``scan_en`` at 0.
