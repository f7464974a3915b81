ulm_port: build 8, the region drivers a strap pitch south, signed off
====================================================================

Build 8 is the partition built by ``make final gds handoff_port`` from an
empty build folder, with the flow of commit b2788af. It is the first build
with the region driver array of commit 6e15c0e, which starts one M5 strap
pitch south of the root with its rows a pitch apart. Build 6 had failed only
sign-off's IR step, at 1.1004% on VDD, with the worst drop at the region
drivers in the top rows, which the grid feeds from the south only.

The fourth ECO round crashed
----------------------------

The flow stopped in the fourth ECO round, at the first resize of its setup
repair, and did so again when the round was run a second time:

.. code-block:: text

   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
   4# odb::dbInst::swapMaster(odb::dbMaster*)
   5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
   6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)
   Segmentation fault

In this round the shift session added no cell, so every net of the database
carried wires. ``repair_timing`` then takes its parasitics from detailed
routing and hooks the global router's callback to the database without
loading the router, and ``addDirtyNet`` writes through an empty net table
(a debugger showed the router uninitialised, with one entry in its table).
In the first three rounds the shift session had added cells with unrouted
nets, so the repair stayed on placement estimates and never hooked the
router. With ``-skip_vt_swap`` the same crash came in ``SizeUpMove``. Commit
0beb4d8 loads the router from the stored guides before the repairs whenever
every net is wired, and the round fails plainly if the database holds no
guides. On the crashed round's inputs the session then ran through (setup
+13.5 ps with the ECO's margin, 2 cells resized, 4 hold buffers); with its
guides cleared it failed with the new message, as it should. The fourth
round's detailed route and a sign-off of that result have not been run.

Build 8 was taken to its final stage from the third round, with
``ECO_LAST=9_eco3`` on make's command line. The third round's routed
database already had no pin over the slew limit (the fourth round's start
found none), and sign-off passed on it, so the flow now takes the hand-off
database from the third round (commit 72f018c). The rounds themselves ran
with the ECO script of b2788af; the guard of 0beb4d8 acts only on a database
whose every net is wired, which none of the first three rounds started from.

Sign-off
--------

``signoff run signoff/ulm_port.toml`` on build 8 passed every check but the
IR step, which failed only because the pending row for it was still listed.
With the row removed (commit d2da87d), the same command ends:

.. code-block:: text

   SIGNOFF PASS ulm_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - build 6 (three rounds and a fourth)
     - build 8 (three rounds)
   * - static IR drop, VDD
     - 1.1004% (7.7 mV at clkbuf_core_region_6)
     - 0.923% (6.46 mV at clkbuf_core_256)
   * - static IR drop, VSS
     - 0.930%
     - 0.782% (5.47 mV at the clock mux)
   * - setup, func SS
     - +28.8 ps (final report)
     - +15.4 ps (sign-off, core_rx_ready to core_rx_data[63])
   * - hold, worst of both modes and corners
     - +8.9 ps (final report)
     - +1.0 ps (sign-off, shift at FF)
   * - slew
     - 0 pins over
     - 0 pins over, worst 296.7 ps at SS
   * - core_clk insertion inside (final stage report)
     - 210.1 to 268.7 ps (build 4, global route)
     - 202.8 to 264.5 ps
   * - placed cells (sign-off)
     - 33,470 (build B)
     - 33,982
   * - power (sign-off, workload activity)
     -
     - 29.60 mW

The partition's core clock still misses its 205 ps share of the 595 ps by
60 ps at its latest register. The top's figure over both levels is what the
specification limits, and it is judged in the top's record.

Not run: the fourth ECO round's routing with the fix, and the first three
rounds again with the guard in place. The next build from an empty folder
runs the rounds again; the flow's runs repeat exactly at a fixed thread
count, so it should give the same database.
