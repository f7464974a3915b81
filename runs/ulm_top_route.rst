ulm_top global and detailed route
=================================

These runs take the top from its clock trees toward a routed, filled and
streamed layout with the stages ``8_grt``, ``9_route``, ``final`` and ``gds`` of
``flow/ulm_top/stage.mk``. All use the partition views written from the
partition's placement (``build/views_place``, ideal clocks inside) and the
functional constraints with a clock for each scan chain. Timing is far from
met. The top is routed in detail all the same, because the sign-off run needs
a routed database, and every figure below belongs to a layout with failing
timing.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - start
     - 8_grt
     - outcome
   * - a
     - the tree of *ulm_top clock trees* r4, unrepaired
     - repair on global-route parasitics, then a second route
     - setup repair took 15 minutes, hold repair was still running 25 minutes
       later; stopped after 49 minutes in the stage
   * - b
     - a fresh stitch and a new tree with the scan enable tree
     - repair on placement parasitics, then one route
     - the first try stopped on RSZ-0060 in hold repair after 16 minutes;
       the second passed its repair in 11 minutes and was still in its
       closing reports after 28, over the 15 minutes meant for the stage
   * - c
     - b's tree
     - one global route without repair (3.5 minutes)
     - detailed route started at 04:51 with 4 threads and still running
       at the time of writing; no final views or stream yet

The commands were:

.. code-block:: text

   A="LEVEL=ulm_top VIEWS=build/views_place SDC_FUNC=build/topbe2/ulm_top_func.sdc THREADS=4"
   make $A OUT=build/topbe2/run build/topbe2/run/6_stitch.odb
   make -o build/topbe2/run/6_stitch.odb $A OUT=build/topbe2/run cts      # stopped once 7_tree.odb was written
   cp build/topbe2/run/7_tree.odb build/topbe2/b/7_cts.odb
   make -o build/topbe2/b/7_cts.odb $A OUT=build/topbe2/b grt
   cp build/topbe2/run/7_tree.odb build/topbe2/c/7_cts.odb
   openroad ... build/topbe2/c/grt_norepair.tcl                           # global_route.tcl without its repair
   make -o build/topbe2/c/8_grt.odb $A OUT=build/topbe2/c route final gds

Run a was ``make -o build/topbe2/a/7_cts.odb $A OUT=build/topbe2/a grt
route final gds`` on r4's ``7_tree.odb``. The stitch took 8.5 minutes from
synthesis. The clock tree stage was stopped after its tree (12 minutes),
because its repair, as then written, was unbounded.

Scan enable tree
----------------

``scan_en`` reaches 7,871 pins. Case analysis holds it in both modes, so
repair_design passed over it. ``cts.tcl`` now builds a tree for it before
the clock trees. The loads are grouped by 50 um tiles of the core, each group
behind a BUFx8 at its centre, the tile buffers again by 300 um tiles behind a
BUFx16f, and those behind one BUFx16f beside the port. repair_design then runs
with the case lifted. On the placed top this gave 63 leaf and 5 branch
buffers, and repair_design added 147 buffers and resized 29 cells. The largest
scan enable net has 112 pins, and global routing no longer warns of the net
(GRT-0281).

``test_mode`` has the same problem and no tree yet: at global route its port
net has a slew of 1,356 ps against the 320 ps limit.

Repair and global route
-----------------------

Repair on global-route parasitics reroutes the nets of every move
incrementally, also with ``global_route -start_incremental`` left out:
``repair_design`` and each hold buffer go through the router
(``GlobalRouter::updateDirtyRoutes``). That is why ``repair_design`` ran for
30 minutes in the previous pass and why run a's hold repair did not finish.
Run a's setup repair made 1,814 moves in about 15 minutes, well past its
``-max_iterations 400``, which this version of ``repair_timing`` does not
honour, and moved the worst setup slack only from -505.8 to -466.3 ps.

``global_route.tcl`` therefore repairs on placement parasitics ahead of a
single global route. Setup repair is bounded by ``-repair_tns`` (the share of
failing endpoints that it works on, ``SETUP_REPAIR_TNS`` in
``backend.mk``), hold repair by ``-max_buffer_percent``. In run b's first try,
at 10%, setup repair took 10 minutes on 88 of 886 failing endpoints and took
the worst slack from -356.8 to -194.4 ps and the endpoint TNS from -56,546 to
-8,577 ps. Hold repair then found 4,961 failing endpoints, inserted 2,998
buffers (WNS -181.1 to -157.7 ps) and stopped the stage at its cap with
``[ERROR RSZ-0060] Max buffer count reached``. The cap now ends only the
repair, and setup works on 5% of the endpoints.

Run c's global route of b's tree, without repair, took 43 seconds and left no
overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3819190        684986           17.94%             0 /  0 /  0
   M3             4742855        251901            5.31%             0 /  0 /  0
   M4             3534486        384404           10.88%             0 /  0 /  0
   M5             3490591         89238            2.56%             0 /  0 /  0
   M6             2533128        200027            7.90%             0 /  0 /  0
   M7             2536525          9444            0.37%             0 /  0 /  0
   Total         20656775       1620000            7.84%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1025715 um
   [INFO GRT-0014] Routed nets: 46899

On its parasitics, worst setup slack is -452.8 ps, TNS -209,461 ps and worst
hold slack -340.5 ps, with 563 pins over the slew limit. The worst of those
are eight ``wire*`` repeaters with slews near 14 ns, which the placement
estimate does not show (repair_design on placement parasitics found nothing
to mend).

Hold
----

The worst hold misses look like the partition views' doing. The views have
ideal clocks, so a partition output launches at its ``core_clk`` pin (637 ps
at SS) while the top's registers that capture it are clocked at 795 to
874 ps. The 205 ps that the partition's own tree adds are missing on the
launch side. The worst miss (-181 ps) ends on the crossbar register
``u_crossbar.gen_port[4].rx_data[29]``, which fits this, but its path was not
read. Hold repair at the top spends its buffers on such paths, and it
should wait for views written from the partition's clock-tree database. The
other hold misses were not sorted by cause in this pass.

Clock insertion
---------------

The tree of b and c reaches the top's registers at 795 to 874 ps at SS on
placement parasitics (skew 79 ps; 124 ps at FF), and hclk at 111 to 113 ps.
On global-route parasitics the same tree reads 840 to 1,046 ps (skew 206 ps
at SS, 189 ps at FF). The balancing delay buffers (BUFx2) show input slews of
490 to 613 ps there, against the 320 ps limit. Why their slew grows so much
between the two estimates was not examined. No change to the trunk was tried
in this pass, so insertion stays over the specification's 595 ps, by 280 ps
on placement parasitics and by 450 ps at global route.

Integration run on the frozen RTL
---------------------------------

The top was then built from synthesis with the RTL of commit 87f32fa, the
per-chain scan constraints of commit 12ba07d, the placed partition views
(``VIEWS=build/views_place``, ideal clocks inside, 205 ps planned) and 8
threads: ``make final gds LEVEL=ulm_top VIEWS=build/views_place``. Placement
repeated the figures of the timing runs (-0.8 ps on one endpoint, 40,151
cells). The clock tree stage took 31 minutes:

.. code-block:: text

   cts: scan_en tree of 63 leaf and 5 branch buffers under one root
   [INFO RSZ-0032] Inserted 2996 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   clock: core_clk SS top registers 9898, 803.8 to 882.9 ps; partition pins 646.0 to 648.6 ps (+205.0 inside); skew 79.1 ps, insertion 882.9 ps
   clock: core_clk FF top registers 9898, 510.5 to 570.6 ps; partition pins 425.7 to 428.0 ps (+205.0 inside); skew 122.5 ps, insertion 633.0 ps
   worst slack max -199.5
   worst slack min -162.0
   tns max -10753.5

Its global route stage repaired (3,146 more hold buffers, again to the cap)
and then stopped on congestion, at 8.4% of the routing resources:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3819189        708299           18.55%             3 /  0 / 17007
   M3             4742855        327699            6.91%             0 /  3 / 26081
   M4             3534486        408035           11.54%             3 /  0 / 2338
   Total         20656774       1733606            8.39%            14 / 13 / 47931
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflow in 8_congestion.rpt lies inside a partition's outline (y from
8 to 27 um), on tiles of no capacity, and its nets are the RMMI and PHY nets
between a top pin on the south edge and the partition pin right above it,
or the nets of buffers put on them:

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: net:p1_rmmi_rx0_data[30]
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (220.5900, 17.1000) - (221.1600, 17.6700) on Layer -

After the clock tree stage, 32 of these pass-through ports already drove a
``BUFx2`` (hold repair on ``p0_rmmi_rx1_data[27]``, and the PHY gear and
hibernate outputs) in place of their partition pin, and the repair of
``8_grt`` added more. Such a buffer can only stand in a channel, so its wires
must cross the partition, which the abstract closes on M1 to M6. Run c,
which had no repair after its tree, routed with no overflow. The fix is to
mark the nets from the top's ``pN_*`` pins to the partitions as
``dont_touch`` before every repair at the top, since their timing belongs to
the partition and its budgets; it has not been run yet.

Open
----

- Run c's detailed route had not finished when this record was written, so
  there is no DRC count, final database, SPEF, final SDC or GDS yet, and no
  picture. Its make command goes on to ``final`` and ``gds`` by itself.
- ``final.tcl``, ``final_sdc.tcl`` and the stream rule have still never run on
  the top.
- The closing reports of ``global_route.tcl`` on run b's repaired top took
  over 15 minutes, far longer than on run c, and were not explained.
- Eight ``wire*`` repeaters read slews near 14 ns on global-route parasitics
  only, and ``test_mode`` has no buffer tree.
- Hold repair should wait for partition views with the partition's clock
  tree. Insertion and skew are over the specification's limits.

Early sign-off of the integration run
-------------------------------------

``signoff run signoff/ulm_top.toml --early build/ulm_top/7_cts.odb`` on the
integration run's clock-tree database (ideal clocks, no parasitics) passed
its five checks: lock, placement (taps on all 47,266 cells), exceptions,
constrained (19 of 19; the PHY status pins are timed by ``set_max_delay``
alone) and sdc (48 of 48).
