ulm_top clock trees
===================

These runs build the top's clock trees (stage ``7_cts``, script
``flow/ulm_top/cts.tcl``) on the placed and stitched top of commit 14a7552,
with the partition views written from the partition's placement (ideal
clocks). Each was started with ``build/topbe/run.sh OUT
flow/ulm_top/cts.tcl``, a scratch wrapper that sets the stage environment of
``flow/ulm_top/stage.mk`` with ``VIEWS=build/topbe/views``. Figures are late
arrivals at SS with the 5% derate and placement parasitics, clock wires
estimated with the M6 and M7 figures.

Structure
---------

core_clk enters at the centre of the north edge. Two trunks of LVT buffers run
down to the crossbar band and along it as binary trees (centre of the row,
centre of each half, centre of each pair), so that all eight ends see the
same path. The partition trunk ends on each partition's ``core_clk`` pin. The
top trunk starts behind the top's clock mux and ends in taps above each
partition. The tree builder is then run with core_clk defined on the taps
for that step, so that it builds only the trees below them. A slice of
registers with more than 400 sinks is halved across its longer side until
each group has its own tap, and the 26 clock gates with more than 64
registers get a tap of their own on the pair node, one trunk level up. The
SRAM clock pins are hung on the nearest leaf of their slice's tree. Delay
buffers then bring each tap's mean register arrival up to the latest tap's,
and the two trunks are balanced against each other with the partition's
internal latency added on its side. The symbol clocks stay wires from the
south pins into the partitions; the stage stops if any of them reaches
anything else.

Trunk alone
-----------

The partition trunk was first built alone on the placed top to choose the
repeater span (BUFx16f, wires estimated on M6 and M7 except the first two
rows):

.. list-table::
   :header-rows: 1

   * - span
     - trunk buffers
     - arrival at the partition pins
     - slew at the pins
   * - 100 um (M5 estimate)
     - 27
     - 500 to 505 ps
     - 29 ps
   * - 140 um (M5 estimate)
     - 16
     - 473 to 477 ps
     - 102 ps
   * - 185 um, BUFx24
     - 16
     - 446 to 450 ps
     - 99 ps
   * - 185 um
     - 16
     - 419 to 422 ps
     - 102 ps
   * - 190 um
     - 10
     - 420 to 423 ps
     - 104 ps

These arrivals are the largest over all path tags at the pin. The timing
report of the 190 um trunk gives 375 ps at the pins, of which 24 ps are the
input driver that the SDC sets on the port. Each stage costs 40 to 50 ps of cell and
30 to 36 ps of wire, and the eight pins agree within 3 ps. The 190 um span
was kept: five buffers from the pin to each partition.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top registers at SS
     - partition pins at SS
     - outcome
   * - r1
     - tree builder from the top's clock mux over the whole row
     - 504 to 766 ps
     - 482 ps
     - the builder's own latency balancing added 62 buffers; slices at the
       centre run 260 ps late
   * - r3
     - top trunk with eight taps, per-tap balance
     - 718 to 801 ps
     - 539 ps
     - delay buffers were placed far from their loads and the parasitics
       were not estimated again before measuring
   * - r4
     - 14 taps, 26 gate taps, delay buffers on their loads, estimate before
       each measurement
     - 754 to 838 ps
     - 581 ps
     - skew 84 ps at SS and 117 ps at FF, insertion 838 ps

In r1 the slices around the centre of the row hold the crossbar's skid
buffers of all ports (24 clock gates of 67 registers each) and the host
interface (two gates of 284), 1,500 registers or more per slice. Their trees
were five levels deep and the builder's balancing put up to six delay
buffers ahead of their registers, so their registers came 260 ps after the
outer slices'. Splitting those slices and lifting the large gates by one
trunk level brought the spread of the taps to 524 to 705 ps before balance.

Open
----

- Insertion is 838 ps at SS against the specification's 595 ps, and skew at
  FF is 117 ps against 100 ps. The top trunk alone takes 490 ps to its taps,
  and balancing every tap up to the latest one adds the rest. The per-tap
  balance also overshoots (a second pass raised the latest tap from 705 to
  770 ps), because a chain of BUFx2 ahead of a BUFx16f slows its slew by
  more than its own delay.
- The partition trunk reaches its pins in about 370 ps from the core_clk pin
  (391 ps with the port's driver), over the 360 ps of the plan, before any
  balance delay. r4 then added 10 delay buffers ahead of it to meet the
  top's registers, which puts the pins at 581 ps.
- The partition's views still have ideal clocks, so its planned 205 ps stand
  in for its internal latency.
- After the tree, repair meets ``scan_in[71]`` into
  ``u_ahb_regs.u_acknowledge_sync.stage[0][0]/SI`` at -541 ps: the SDC times
  every ``scan_in`` against core_clk's mean register arrival, but chain 71
  starts on that hclk flop, whose path carries a 600 ps bound without clock
  latency.
- The early sign-off (``signoff run ... --early`` on r4's tree) passed its
  lock, placement, exceptions, constrained and sdc checks. It notes that the
  64 partition ``scan_out`` pins have no driver yet, since the partition
  views were written before its chains were stitched.

The stage's guard on the symbol clocks was seen to fail once: with a buffer
hung on ``p0_tx_symclk`` (``build/topbe/bad``), the stage stopped with
``cts: p0_tx_symclk reaches 2 pins, expected its partition's pin alone``.

Later changes
-------------

The stage now starts with a buffer tree for ``scan_en`` (see *ulm_top global
and detailed route*), and its repair after the tree is bounded as at global
route: setup on the worst 5% of failing endpoints, hold up to its buffer cap.
With the scan enable tree, a fresh stitch and the per-chain constraints, the
tree was built again (``build/topbe2/run``, 12 minutes to ``7_tree.odb``):
core_clk reaches the top's registers at 795 to 874 ps at SS (skew 79 ps,
124 ps at FF) and the partition pins at 637 to 639 ps. The bounded repair of
this stage has not run yet; the run was stopped once the tree was written.

.. image:: ulm_top_cts.png

The picture shows the centre of the top after r4's tree: partitions 3 and 4
with part of 5, the SRAM pairs of banks 3 and 4, and the crossbar and host
interface cells that make the centre slices the deepest.
