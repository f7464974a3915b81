ulm_top with the frame banks on the track grid and the port strip
=================================================================

The top was rebuilt from synthesis on the hand-off views of the partition of
runs/ulm_port_closure_1.rst, at commit 4b7afcf with eight threads (``make
final gds LEVEL=ulm_top``). The global route stopped once on a check in
``keep_pass_through_nets`` that the PHY control nets, now open to hold
repair, no longer met (fixed in 6bd0876); the run went on from the saved
shift stage with ``make -o build/ulm_top/7_shift.odb``, since the fix
changes no net's mark.

.. image:: ulm_top_route_5.png
   :alt: routed top, reduced from final.png with ImageMagick convert -resize 1400x -colors 64

Cause
-----

The previous top left 451 router violations, 144 DRC markers and 90 LVS
shorts, all at the frame banks' SRAM pin edges. The SRAM's M4 pins start
0.060 um above its origin at a 0.288 um pitch and the M4 tracks lie at
0.012 + 0.048k um, so the banks' origin at y = 98.010 um put every pin 6 nm
off its track; the partition's pair, at y = 34.560 um, routes clean. The
new check ``make macro_grid`` shows it on the previous floorplan:

.. code-block:: text

   macro_grid: FAIL 2224 of 2224 M4 pin centres off track, worst 0.006 um
   macro_grid: FAIL 2224 of 2224 pins with no M5 track across them

The pass-through nets had no wire and their ports no buffer, because the
partitions abutted the die edge with the top's pins on theirs (1,227 ports,
1,232 nets).

Fix
---

- Frame banks at y = 103.680 um, on the row and M4 track grids, and each
  SRAM's x on the site grid with an M5 track within 2 nm of each pin's
  centre; ``make macro_grid`` passes at both levels.
- The partition row moved 4.32 um north. The strip below it holds one
  buffer under each ``pN_`` pin (1,232: BUFx4_ASAP7_75t_L on data,
  BUFx6f_ASAP7_75t_L on the 24 symbol clocks), and each north pin has a
  buffer beside it (910). Rows are cut out of every keep-out before the taps
  go in. The die is 1511.136 x 186.300 um (281,525 um2 against the goal of
  282,511).
- The RMMI nets and their strip buffers are kept from repair; the PHY
  control nets behind their strip buffers are open to hold repair.
- Chains are re-ordered by clock leaf after the top's trunks and taps.

Results
-------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13622.
   [INFO DRT-0199]   Number of violations = 1468.
   [INFO DRT-0199]   Number of violations = 745.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   cts: hold buffers 191 on scan links, 1335 on functional paths, 1053 at ports, 2579 in all
   clock: core_clk SS top registers 9898, 614.8 to 721.1 ps; partition pins 452.8 to 529.5 ps (+173.8 to 250.8 inside); skew 165.5 ps, insertion 780.3 ps

The route ended after its six passes with two violations (one M3 spacing
among them), none at the SRAMs; a trial on the previous views had reached 0
on the seventh pass, so the route may now take twelve. Global routing had
no overflow.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup WNS (ps)
     - hold WNS (ps)
     - TNS (ps)
   * - 7_cts (placement parasitics)
     - -53.6
     - +0.2
     - -3,104
   * - 7_shift (shift SDC)
     -
     - -224.2 (shift; repair stopped on RSZ-3009)
     -
   * - 8_grt
     - -160.8
     - -43.4
     - -8,087
   * - final (extracted)
     - -142.3
     - -9.2 SS, -68.3 FF
     - -7,797

In the final report every RMMI group meets at the top's pins through the
strip: TX setup +14.8 to +15.5 ps and RX +115.4 ps at SS, TX hold +24.8 ps and
RX +30.5 ps at FF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - runs/ulm_top_route_4.rst
     - this run
   * - router violations after six passes
     - 451, at the SRAM pin edges
     - 2, none at the SRAMs
   * - ports with a buffer
     - none of the pass-through pins
     - every port
   * - die
     - 1511.136 x 180.630 um
     - 1511.136 x 186.300 um
   * - hold buffers at the tree stage
     - 2,953, at the cap
     - 2,579 (191 on scan links)
   * - core_clk at SS, top registers and partitions
     - 619.2 to 848.2 ps, skew 229.0 ps (routed, make clock_tree)
     - insertion 780.3 ps, skew 165.5 ps (final stage's estimate)
   * - final setup, core_clk
     - -195.7 ps (flat), -141.5 ps (sign-off)
     - -142.3 ps (final report)

Not run on this layout when this was written: the whole sign-off run, flat
timing, ``make clock_tree``, the scan shift simulation and the four-state
simulation of the top's netlist. The core clock trunk is the previous one,
so the core_clk misses stand.

Checks run afterwards
---------------------

The four-state simulation of both final netlists (``scripts/fourstate/run.sh``,
as ``make fourstate_netlist`` runs it) passes:

.. code-block:: text

   fourstate_netlist: PASS netlist, 254971 samples, 0 unknown, 2000 core cycles after reset, 109 AHB reads, 200 INIT_REQ words masked

The sign-off LVS check alone (``signoff run signoff/ulm_top.toml --only
lvs``) finds no short and no well without a tap, where the previous layout
had 90 shorts and a trial on the previous views 18 untapped wells. Five nets
are open, all at one SRAM pin edge:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 1369 s
           fail opens: 5 of 52968 nets open: net16692 (u_frame_store.gen_bank[3].u_bank.gen_sram[0].u_sram.u_ram/wd_in[22] on M4 at 653.098 129.132 um does not reach place16692/Y), ...

Bank 3's mirrored SRAM is the only one affected, although every bank has the
same offsets from the grids; the cause has not been traced.

The sign-off parasitics and electrical checks alone (``--only
parasitics,electrical``) found the pass-through nets wired and every port
buffered but three, and slew over the limit on the crossbar's scan-enable
pins:

.. code-block:: text

   OPEN  electrical   slew/func/SS: 300 pins over; worst u_crossbar.gen_port[5].rx_valid[0]$_SDFF_PN0_/SE 0.3953 ns (at most 0.32)
                      port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[69], scan_out[70], scan_out[71]
   OPEN  parasitics   SS: 5 of 52934 loaded nets have no or partial parasitics: net16692, net16680, net16679, net16670, net24614

The three ``scan_out`` ports lost their buffers when the top's chains were
linked again after the tree. The IR step (``--only power,ir``) ended without
a verdict, killed when memory ran short beside the other runs.
