# Thiers-ULM

Thiers-ULM is the UFS 4.0 host link manager of an automotive storage
controller, in ASAP7. It serves eight UFS devices, each over two M-PHY lanes
each way on four-symbol RMMI, and brings their frames into one 1.125 GHz core
clock. It is hardened as two levels: the port partition `ulm_port` (elastic
buffers, deskew, the data link layer with CRC-16, acknowledgement, credits
and a replay buffer of two 256x64 SRAMs, and the hibernate manager), placed
eight times, and the top `ulm_top` (a frame store of sixteen 256x64 SRAMs in
eight banks, the port-to-bank crossbar, a 256-bit host stream each way and an
AHB-Lite register block).

![ulm_top as the release run left it (runs/ulm_top_release_1.rst, commit ae97f5e; the final stage's picture, reduced with ImageMagick convert -resize 1400x -colors 64): the eight partitions in a row over the port strip on the south edge, the crossbar band and the frame banks above them, the host side at the north centre; not signed off](runs/ulm_top_release_1.png)

The design is **not signed off**: the partition is, the top is not.

The RTL was last changed at commit 6153252, which mends seven faults: the
AHB-Lite slave now takes `hresetn` as its synchronous reset (a transfer in
the first cycle after reset was lost, and `hreadyout` was low in reset); the
TX link layer writes whenever the TX FIFO has room instead of pacing by a
level estimate, and the idle ALIGN comes from the FIFO's read side every 128
link words (the eight-ALIGN run was broken by an IDLE, and after a core reset
at a lower gear ALIGNs came every 6 to 31 words); the TX FIFO's core half arms
only after it has seen the TX side in reset; `CREDITS[31:16]` shows the limit
last sent and `REPLAYS` counts replay starts. Each fault has a check in the
benches that fails on the RTL before (commit cf6c803) and passes now.
Synthesis maps every synchronous reset as one gate at the register's D,
which the four-state simulation of the netlists needs.

- The partition, build 9 on that RTL (runs/ulm_port_mends.rst, commit
  9efe16b): `SIGNOFF PASS ulm_port: 28 passed` in a whole run with
  `--record`, setup +15.9 ps, hold +2.1 ps, IR 0.801% VDD and 0.833% VSS.
  Port throughput 1.000 words a cycle and 17.9 core cycles from NAC to
  replay; mutants 29 of 30 and 19 of 20.
- The top, build 18 on that RTL and partition build 9's views
  (runs/ulm_top_mends.rst, flow of commit 04baec6): global route with no
  overflow; routed with 0 violations and no SRAM pin left open. Its final
  stage reads setup -13.5 ps at SS (build 15: -53.5 ps), -9.1 ps on the
  600 ps bound from the AHB-Lite slave's held request fields into the core
  clock, hold +3.9 ps at FF, and 623.4 ps of core clock insertion with 97.1
  ps of skew. No sign-off, flat timing or own check has run on it yet.
- The top's last sign-off is the release run's (runs/ulm_top_release_1.rst,
  `make signoff` from a fresh clone, last commit ae97f5e, on the RTL before
  the mends): `SIGNOFF FAIL ulm_top (not signed off): 25 passed; failed:
  exceptions; open: ir, slack, record`, with setup -51.1 ps at SS into
  `u_port7/reg_addr[0]` and shift hold -7.1 ps at FF. Release 1.0 is that
  layout, not signed off. Builds 13 to 17 (runs/ulm_top_pair_stages.rst,
  runs/ulm_top_host_cut.rst) moved the crossbar's register stages to their
  pairs of partitions, laid the partition trunk on M6 and cut the host and
  AHB-Lite inputs in shift. Build 15, their last routed build, read setup
  -53.5 ps (port 0's egress word register, far from its pin) and 618.3 ps of
  core clock insertion with 94.3 ps of skew; sign-off's timing groups alone
  on it read slack and electrical open (six scan enable leaves at 329.8 ps
  slew at FF) and one SRAM pin without a wire.
- The top bench on the mended RTL: all eleven runs pass under sign-off
  (`--only design,bench`), host throughput 4.000 words a cycle; mutants 27
  of 30 and 19 of 20.

## Targets and results

Slack is at SS (0.63 V, 100 C) with 5% OCV and the SDC's uncertainties; hold
is also checked at FF. Each figure names its run record in runs/ and the
commit of the flow that made it.

| target | specification | measured | run, commit |
|---|---|---|---|
| `ulm_port` cells | about 22,000 | 26,339 synthesized; 33,741 placed after the tree, hold repair and the ECO rounds (final stage report) | runs/ulm_port_mends.rst, build 9, 9efe16b |
| `ulm_port` core_clk setup, routed and extracted | 888.8 ps period, slack >= 0 | +15.9 ps (sign-off) | runs/ulm_port_mends.rst, build 9, 9efe16b |
| `ulm_port` hold, routed (SS and FF, both modes) | slack >= 0 | func +39.4 ps SS, +11.8 ps FF; shift +39.4 ps SS, +5.3 ps FF (sign-off) | runs/ulm_port_mends.rst, build 9, 9efe16b |
| RMMI at the top pins, routed (through the port strip) | 892 ps budgets, slack >= 0 | setup: TX +22.5 ps, RX +107.6 ps worst over the ports (the final stage report on the views); functional hold met at every corner (sign-off) | runs/ulm_top_release_1.rst, release run, ae97f5e |
| symbol clock insertion and skew | at most 350 ps, 80 ps | flat over both levels (`make clock_tree`): worst insertion 239.2 ps, worst skew 16.9 ps; in the partition, from its pin with the strip's 27 ps as source latency: tx 129.3 to 134.6 ps, rx 216.7 to 259.2 ps (build 9's final stage report) | runs/ulm_top_release_1.rst, release run, ae97f5e; runs/ulm_port_mends.rst, build 9, 9efe16b |
| TX port flop insertion | at most 250 ps | 126.1 ps flat (`make clock_tree`, release run); 134.6 ps in build 9's final stage report | runs/ulm_top_release_1.rst, release run, ae97f5e; runs/ulm_port_mends.rst, build 9, 9efe16b |
| core_clk insertion in the partition | 205 ps (share of 595 ps) | 202.6 to 270.4 ps, skew 67.9 ps (own tree, final stage report), a miss | runs/ulm_port_mends.rst, build 9, 9efe16b |
| core_clk insertion from the top root | at most 595 ps, skew 100 ps | release run, routed and extracted (final stage): the top's registers 549.1 to 603.3 ps, the partition pins 333.5 to 367.0 ps plus 184.0 to 259.5 ps inside (derated), so 626.5 ps of insertion and 109.0 ps of skew, a miss; flat over both levels (`make clock_tree`): 541.9 to 640.4 ps, skew 98.4 ps. Build 13 (trunk on M6 with end buffers): 619.5 ps and 95.1 ps at its final stage. Build 15: 618.3 ps and 94.3 ps at its final stage, flat 620.9 ps and 80.8 ps | runs/ulm_top_release_1.rst, release run, ae97f5e; runs/ulm_top_pair_stages.rst, build 13, e1bdaf7; runs/ulm_top_host_cut.rst, build 15, 77901c3 |
| Gray buses | delay 600 ps, skew 120 ps | 302.8 ps, 24.5 ps worst over four buses at SS (`make gray_bus`; doc/figures/gray_table.rst) | runs/ulm_top_release_1.rst, release run, ae97f5e |
| `ulm_port` static IR drop | at most 1% | 0.801% VDD, 0.833% VSS (sign-off) | runs/ulm_port_mends.rst, build 9, 9efe16b |
| hold buffers | under 5% of cells | partition 1,382 at the tree stage of build 9 (4.3% of its 32,339 placed cells); top, release run: 2,081 at the tree stage (140 on scan links, 907 on functional paths, 1,034 at ports), 2,201 in the shift stage and 354 in the ECO rounds, 4,636 of the top's 53,004 placed cells (8.7%) | runs/ulm_port_mends.rst; runs/ulm_top_release_1.rst, release run, ae97f5e |
| `ulm_top` routing | no violation | 0 router violations after the route and each ECO round; sign-off routing and LVS pass | runs/ulm_top_release_1.rst, release run, ae97f5e |
| `ulm_top` DRC | no class of error beyond a stock block's | pass (sign-off, 3 of 3) | runs/ulm_top_release_1.rst, release run, ae97f5e |
| `ulm_top` static IR drop | at most 2% (the top's share) | 0.938% VDD and 0.945% VSS with each partition's 29.60 mW spread along its pins (`make ir_spread`); sign-off 3.14% and 3.21% at partition nodes, where it draws each partition's current at one node (a `tool:` row, tried again on this run) | runs/ulm_top_release_1.rst, release run, ae97f5e |
| `ulm_top` slack, routed and extracted | slack >= 0 | sign-off: func setup -51.1 ps at SS (14 endpoints, `u_port7/reg_addr[0]`), shift hold -7.1 ps at FF (14 endpoints, `host_in_sof[1]`), every other mode and corner met. Build 13's final stage: setup -47.3 ps (the register ports met). Build 15, sign-off's timing groups alone: setup -53.5 ps at SS (7 endpoints), shift hold -8.4 ps at FF (5 endpoints) | runs/ulm_top_release_1.rst, release run, ae97f5e; runs/ulm_top_pair_stages.rst, build 13; runs/ulm_top_host_cut.rst, build 15, 77901c3 |
| slew | at most 320 ps | partition: 0 pins over, worst 303.0 ps (sign-off, build 9); top: 0 pins over (sign-off's electrical check, release run); build 15: 6 pins over at FF, worst 329.8 ps at a scan enable leaf | runs/ulm_port_mends.rst; runs/ulm_top_release_1.rst, release run, ae97f5e; runs/ulm_top_host_cut.rst, build 15, 77901c3 |
| `ulm_top` own cells | about 16,000 | 30,757 synthesized, 53,004 placed (sign-off) | runs/ulm_top_release_1.rst, release run, ae97f5e |
| port throughput (`bench_port_words_per_cycle`) | at least 1.0 | 1.000 | partition sign-off of build 9, bench check, 9efe16b |
| host throughput (`bench_host_words_per_cycle`) | at least 4.0 | 4.000 | top bench under sign-off (`--only design,bench`), workload run, 7e910dc |
| NAC to first replayed symbol | at most 32 core cycles | 17.9 (worst over the nac run) | partition sign-off of build 9, bench check, 9efe16b |
| partition starting utilization | 54% | 54.44% on the outline frozen with the RTL; the own check's band of 0.1 points fails | `make utilization`, runs/ulm_port_closure_1.rst, a797573 |
| outlines | partition at most 14,302 um2, top at most 282,511 um2 | 14,301.9 um2 (183.924 x 77.760 um); 281,524.6 um2 (1511.136 x 186.300 um), sign-off's goals pass | runs/ulm_top_release_1.rst, release run, ae97f5e |
| channels between partitions | at most 12 um | 4.428 um, on the 4.320 um port strip (own channel check) | runs/ulm_top_release_1.rst, release run, ae97f5e |
| SLVT share | at most 35% | 8.3% partition, 3.8% of the top's own cells, 7.5% flat (`make slvt`) | runs/ulm_top_release_1.rst, release run, ae97f5e |
| mutants caught | 26 of 30, 14 of 20 control | `ulm_port` 29 of 30 and 19 of 20 (sign-off of build 9); `ulm_top` 27 of 30, 19 of 20 (`--only coverage,mutants`) | partition sign-off; doc/verification_top.rst |
| coverage | 90% lines and branches | `ulm_port` 99.1% and 99.4%; `ulm_top` 98.6% and 98.7% | doc/verification.rst, doc/verification_top.rst |
| scan shift simulation | every chain shifts | `ulm_port` 8 chains and `ulm_top` 72 chains on their final netlists, 2,319 shift cycles, with every RMMI input random on each shift cycle | runs/ulm_top_release_1.rst, release run, ae97f5e |
| four-state simulation | no control output unknown after reset | pass on the RTL of both levels and on both final netlists (partition 0 of 25,867 samples unknown, top 0 of 254,971) | runs/ulm_top_route_5.rst, a797573 and 6bd0876 |

## What is open

signoff/pending lists each miss with its figure. In short:

- The core clock: the release run's final stage reads 626.5 ps of
  insertion and 109.0 ps of skew (595 and 100 ps; flat, `make clock_tree`:
  640.4 and 98.4 ps). The trunk reached the partition pins 44 to 72 ps later
  routed than at the tree stage: four of its legs ran 188 um on M4, where
  the router had dropped their spacing rule, with 30 fF of coupling to the
  crossbar's wires. Build 13 lays every level on M6 and reads 619.5 and 95.1
  ps, but its trunk nets still gain 5 to 19 fF of coupling once the signals
  are routed (partition pins 295.8 ps at the tree stage, 340 to 360 ps
  routed). The partition's own core tree is 202.8 to 264.5 ps against its
  205 ps share, missed by three layouts of the tree.
- Top setup: -51.1 ps at SS in the release run's sign-off, from the
  crossbar's east outer register stage, which global placement had put 375
  um from port 7's register pins; flat timing reads -72.1 ps on the same
  paths. Build 13 moves the register stages to their pairs and meets the
  register ports; its worst path (-47.3 ps) is the crossbar's RX data stage
  of port 0, left near the centre in the same way. The partition's views
  still leave the derates out of their checks.
- Top shift hold: -7.1 ps at FF on 14 endpoints (`host_in_sof[1]` into
  `lane_sof[1]`) in the release run's sign-off; the host inputs are now cut
  in shift, and build 15's sign-off timing reads -8.4 ps at FF on 5
  endpoints from `u_ahb_regs.held_block[0]` instead. Flat, functional hold at FF
  (-5.6 ps) and shift hold (-24.4 ps SS, -53.5 ps FF) fail from
  `u_port4/core_rx_data` into the crossbar's register beside it, which the
  top's timing on the partition's views reads as met.
- The top's exceptions check failed on two shift cuts of the top's SDC
  that match no path on the partition's views; they are removed, and flat
  timing takes the partition's cuts at its pins instead; no sign-off has
  run on the change.
- The top's IR item is a `tool:` row: tried again on the release run,
  sign-off drew each partition's current at one node and read 3.14% VDD and
  3.21% VSS against the top's 2%, while the project's own analysis of the
  same layout with the current spread along each partition's pins (`make
  ir_spread`) reads 0.938% and 0.945%; the IR sum over both levels, which
  adds sign-off's figures, fails at 4.07% against 3%.
- Hold buffers are 8.7% of the top's placed cells in the release run
  (4,636 of 53,004), against 5%.
- Sign-off's record of the top is build 11's; it is written in a run of its
  own (`signoff run --record`, which sign-off refuses beside `--release`),
  not yet run on the release layout.
- The partition's starting utilization is 54.44% on the outline frozen with
  the RTL, outside the own check's 0.1-point band.
- Sizes: the partition places about 27,000 cells before the tree against
  its 22,000 estimate, and the top's own logic about 40,000 against 16,000;
  the specification's *Sizing* corrects the plan.
- Weaknesses seen and not yet acted on: with a NAC arriving during hibernate
  entry the port replays some frames twice before its restore AFC, which the
  specification allows but wastes the link; the TX link layer now fills
  the TX FIFO while frames stream, so a replay that starts then waits behind
  up to 8 words (the 32-cycle NAC figure is for the TX idle); the port's
  initialisation count has no reset, by design. A lane whose writer starts
  2.5 to 4.5 symbols into its ALIGN run finds no partner for the rest of
  the run, and deskew flags faults and an overflow until the next idle
  ALIGN, at any depth (seen in a module-level simulation of the elastic
  buffers and deskew outside the repository, 25 of 480 runs with random
  lane starts; the port bench does not start a lane that late). Chains now change clock
  leaf about once a leaf, and their scan wiring grew from about 16 mm to
  115 mm in the partition. The partition's views are written without the
  SDC's derates, so the top's view-based hold at the partition pins can be
  up to about 9 ps optimistic at FF; only flat timing judges it. The routes
  of builds 13 and 15 left bank 3's `wd_in[58]` without a wire, 11.35 um
  from its net's wire; the repair that now reaches it has run on build
  15's route database only, not in a whole build.

## Using it

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: installs what it needs, then `make ci`; 9 minutes in the last clean clone with an empty HOME, beside a top layout run (commit 71e2418: 12 passed, 0 failed) |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks on both levels, the partition flow through placement with its checks, early sign-off on both levels, the floorplan and scan chain check, in four lanes side by side |
| `make place report` | partition flow through detailed placement and its timing report (`LEVEL=ulm_top` for the top) |
| `make final gds handoff_port` | partition through clock trees, routing, ECO, fill, extraction, stream and its hand-off views, which the top is built on (`LEVEL=ulm_top`: the top through `final gds`) |
| `make handoff` | the hand-off views of both levels in build/handoff/LEVEL: GDS, LEF, Liberty at SS, TT and FF (the partition's in shift too), netlist, SPEF and the SDC of each mode |
| `make signoff` | both levels to GDS, `signoff run` on each, then the own scripts (scan shift, flat timing, clock trees, Gray buses, clock slew, four-state, utilization, SLVT, IR sum, the top's IR with the partitions' current spread); hours, outside CI |
| `make bench` | both testbenches under sign-off |
| `make model` | the Murphi models and the reference model's self-test (needs Debian's rumur; not in CI) |

The project needs these tools on the path: `signoff` (the project's sign-off
command, which judges every result), OpenROAD, Yosys with `read_slang`,
Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. `make ir_spread` also needs Python's NumPy
and SciPy (`python3 -m pip install scipy`). `build/` holds every result and is not
committed.

## Documents

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst, the
models are described in doc/model.rst, the test plans in doc/verification.rst
and doc/verification_top.rst, and integration notes in doc/integration.rst.
runs/README.rst keeps the table of runs.
