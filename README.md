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

![ulm_top routed, build 11 of run ulm_top_trunk_2 (the final stage's picture, reduced with ImageMagick convert -resize 1400x -colors 64): the eight partitions in a row over the port strip on the south edge, the crossbar band and the frame banks above them, the host side at the north centre; not signed off](runs/ulm_top_build11.png)

The design is **not signed off**: the partition is, the top is not yet.

- The partition's build 8 (runs/ulm_port_closure_3.rst), built from an empty
  folder with the flow of commit b2788af and its hand-off database taken from
  the third ECO round (as the flow now does, 72f018c), ends
  `SIGNOFF PASS ulm_port: 29 passed`. The release run below rebuilt it from
  an empty folder with the flow of f36d30b byte for byte (the third ECO
  round's database has the same checksum), and there `signoff run` ended
  `SIGNOFF PASS ulm_port: 28 passed` and `signoff run --release` the same
  (the lock check has no specification folder beside that clone and reads
  N/A; CI runs it).
- The top's last whole sign-off is build 11's (flow of 0b55174, one ECO
  round, runs/ulm_top_trunk_2.rst): `SIGNOFF FAIL ulm_top: 22 passed`, open on
  IR (a `tool:` row), slack, clock-pin slew and the record. Build 12
  (runs/ulm_top_shift_eco.rst) is build 11's routed database taken through
  the changed ECO: a scan shift session ahead of the functional one, the
  constraints read after the parasitics, and clock leaf buffers moved to
  their registers. Its sign-off with `--only` the timing groups (no verdict)
  clears functional hold, shift output hold and removal, takes shift hold at
  FF from -47.3 ps on 354 endpoints to -10.5 ps on 8, and passes electrical,
  parasitics, corners and clocks (build 11 had 2 clock pins at 61.3 ps
  against 60 ps at TT, which the leaf moves cleared), but setup reads -27.6
  ps at SS (build 11: -15.7 ps), into `u_port7/reg_addr[2]`, whose pin sees
  146 ps of slew.
- The release run (`scripts/signoff.sh` in a fresh clone, build folder
  empty) started at 09:11 UTC on 2026-12-27 and was restarted at 09:49 at
  f36d30b, when the partition's views gained slew tables. Later commits
  touched only the top's flow scripts, its shift constraints and documents,
  and each was taken into the clone before the stage that reads it began.
  Its top shift stage balanced the partitions' `scan_clk` pins and ended at
  +6.0 ps of shift hold with 2,201 hold buffers (build 11: -136.1 ps with
  4,068). Its second ECO round then stopped at the legalization check
  (DPL-0033): the setup repair had widened two FIRM north port buffers,
  which the legalizer does not move, onto hold buffers beside them. With
  that fixed (d68d2fb) the run was started again at 13:34 in the same
  folder, where make redoes only the ECO rounds and what follows. The top's
  layout then passed at 14:56 with 0 router violations after each ECO
  round. Its final stage's own timing reads setup -51.1 ps at SS (into
  `u_port7/reg_addr[0]`, 111 ps of slew at the pin, now costed by the views'
  slew tables), the AHB-Lite datapath limits met (+4.0 ps), hold +24.7 ps at
  SS and +5.9 ps at FF, and 626.5 ps of core clock insertion with 109.0 ps
  of skew. At the time of this commit the hand-off views are being written;
  the top's sign-off, about 3.5 hours after them, has not run.

signoff/pending lists every miss with its figure.

The RTL is frozen at commit bca65fc. Synthesis has changed since: it maps
every synchronous reset as one gate at the register's D, which the
four-state simulation of the netlists needs.

## Targets and results

Slack is at SS (0.63 V, 100 C) with 5% OCV and the SDC's uncertainties; hold
is also checked at FF. Each figure names its run record in runs/ and the
commit of the flow that made it.

| target | specification | measured | run, commit |
|---|---|---|---|
| `ulm_port` cells | about 22,000 | 26,439 synthesized; 33,982 placed after the tree, hold repair and the ECO rounds (sign-off's placed_cells) | runs/ulm_port_closure_3.rst, build 8, b2788af |
| `ulm_port` core_clk setup, routed and extracted | 888.8 ps period, slack >= 0 | +15.4 ps (sign-off) | runs/ulm_port_closure_3.rst, build 8, b2788af |
| `ulm_port` hold, routed (SS and FF, both modes) | slack >= 0 | func +38.7 ps SS, +11.7 ps FF; shift +38.7 ps SS, +1.0 ps FF (sign-off) | runs/ulm_port_closure_3.rst, build 8, b2788af |
| RMMI at the top pins, routed (through the port strip) | 892 ps budgets, slack >= 0 | setup: TX +14.8 ps, RX +115.4 ps; hold: TX +24.8 ps FF, RX +30.5 ps FF (the top's final report) | runs/ulm_top_route_6.rst, 99cd26c |
| symbol clock insertion and skew | at most 350 ps, 80 ps | tx 125.8 to 135.2 ps, rx 216.3 to 248.2 ps, skew at most 16.9 ps, from the partition pin with the strip's 27 ps as source latency (final stage report) | runs/ulm_port_closure_3.rst, build 8, b2788af |
| TX port flop insertion | at most 250 ps | 135.2 ps | runs/ulm_port_closure_3.rst, build 8, b2788af |
| core_clk insertion in the partition | 205 ps (share of 595 ps) | 202.8 to 264.5 ps, skew 61.7 ps (own tree, final stage report) | runs/ulm_port_closure_3.rst, build 8, b2788af |
| core_clk insertion from the top root | at most 595 ps, skew 100 ps | build 12, routed and extracted (final stage): the top's registers 549.8 to 600.9 ps, the partition pins 341.5 to 373.3 ps plus 184.0 to 259.5 ps inside (derated), so 632.8 ps of insertion and 107.2 ps of skew, a miss (flat over both levels, `make clock_tree`: 646.5 ps, skew 96.6 ps); at global route 562.7 and 87.2 ps (build 11 and the release run) | runs/ulm_top_shift_eco.rst, build 12, c7c88f1; runs/ulm_top_trunk_2.rst |
| Gray buses | delay 600 ps, skew 120 ps | 302.8 ps, 24.5 ps worst over four buses at SS (`make gray_bus` on build 8's final layout; doc/figures/gray_table.rst) | runs/ulm_top_trunk_2.rst, build 8 in the release folder, f86cf08 |
| `ulm_port` static IR drop | at most 1% | 0.923% VDD, 0.782% VSS (sign-off) | runs/ulm_port_closure_3.rst, build 8, b2788af |
| hold buffers | under 5% of cells | partition 1,393 at the tree stage of build 8 (4.1% of its placed cells); top build 10: 2,087 at the tree stage (143 on scan links, 920 on functional paths, 1,024 at ports) and 4,068 in the shift stage, whose repair had stopped at its first step in build 5, about 12% of the top's own cells; the release run's shift stage, with the partitions' `scan_clk` pins balanced, 2,201 | runs/ulm_port_closure_3.rst; runs/ulm_top_trunk_2.rst, 95a4dcb; runs/ulm_top_shift_eco.rst, c78aefe |
| `ulm_top` routing | no violation | 0 after twelve passes; 5 nets at bank 3 open, which the router does not report, closed by the route stage's pin repair: sign-off LVS passes (build 7) | runs/ulm_top_route_6.rst, 99cd26c and b646511 |
| `ulm_top` DRC | no class of error beyond a stock block's | pass (sign-off, build 11, 3 of 3; build 5 too) | runs/ulm_top_trunk_2.rst, build 11, 0b55174; runs/ulm_top_route_6.rst, 99cd26c |
| `ulm_top` static IR drop | at most 2% (the top's share) | build 11: 0.949% VDD and 0.945% VSS with each partition's 29.60 mW spread along its pins (`make ir_spread`); sign-off 3.14% and 3.21% at partition nodes, where it draws each partition's current at one node (a `tool:` row) | runs/ulm_top_trunk_2.rst, build 11, 0b55174 |
| `ulm_top` slack, routed and extracted | slack >= 0 | build 12 (two ECO rounds with the shift session), sign-off with `--only` the timing groups: func setup -27.6 ps at SS (16 endpoints, `u_port7/reg_addr[2]`), func hold met at FF and TT, shift hold -10.5 ps FF (8 endpoints), shift output hold and removal met. Build 11 (one round): setup -15.7 ps, func hold -10.2 ps FF, shift hold -47.3 ps FF on 354 endpoints | runs/ulm_top_shift_eco.rst, build 12, c7c88f1; runs/ulm_top_trunk_2.rst, build 11, 0b55174 |
| slew | at most 320 ps | partition: 0 pins over, worst 296.7 ps (sign-off, build 8); top: 0 pins over (sign-off's electrical check, builds 11 and 12) | runs/ulm_port_closure_3.rst; runs/ulm_top_shift_eco.rst, build 12, c7c88f1 |
| `ulm_top` own cells | about 16,000 | 30,781 synthesized | runs/ulm_top_route_5.rst, 6bd0876 |
| port throughput (`bench_port_words_per_cycle`) | at least 1.0 | 1.000 | partition sign-off, bench check, a797573 |
| host throughput (`bench_host_words_per_cycle`) | at least 4.0 | 4.000 | top bench, workload run, 87f32fa |
| NAC to first replayed symbol | at most 32 core cycles | 17.4 (worst over the nac run) | partition sign-off, bench check, a797573 |
| partition starting utilization | 54% | 54.44% on the outline frozen with the RTL; the own check's band of 0.1 points fails | `make utilization`, runs/ulm_port_closure_1.rst, a797573 |
| outlines | partition at most 14,302 um2, top at most 282,511 um2 | 14,301.9 um2 (183.924 x 77.760 um); 281,525 um2 (1511.136 x 186.300 um) | sign-off goals; runs/ulm_top_route_5.rst |
| channels between partitions | at most 12 um | 4.428 um, on the 4.320 um port strip (own channel check, build 11's final database) | runs/ulm_top_shift_eco.rst, bf82113 |
| SLVT share | at most 35% | 8.3% partition (`make slvt`) | runs/ulm_port_closure_1.rst, a797573 |
| mutants caught | 26 of 30, 14 of 20 control | `ulm_port` 100% and 95% (sign-off); `ulm_top` 28 of 30, 19 of 20 | partition sign-off; doc/verification_top.rst |
| coverage | 90% lines and branches | `ulm_port` 99.1% and 99.4%; `ulm_top` 98.3% and 98.2% | doc/verification.rst, doc/verification_top.rst |
| scan shift simulation | every chain shifts | `ulm_port` 8 chains on its final netlist, with every RMMI input random on each shift cycle | runs/ulm_port_closure_1.rst, a797573 |
| four-state simulation | no control output unknown after reset | pass on the RTL of both levels and on both final netlists (partition 0 of 25,867 samples unknown, top 0 of 254,971) | runs/ulm_top_route_5.rst, a797573 and 6bd0876 |

## What is open

signoff/pending lists each miss with its figure. In short:

- The core clock on a routed top: build 12's final stage reads 632.8 ps of
  insertion and 107.2 ps of skew (595 and 100 ps; flat, `make clock_tree`:
  646.5 and 96.6 ps). The trunk reaches the partition pins 44 to 72 ps later
  routed than at the tree stage, where it is routed alone; the vias'
  resistance is not the cause (OpenRCX takes none of it here); the routed
  trunk laid again with the signals, coupled to them where the router
  dropped its spacing rule, is the likely cause, not yet measured apart. The
  partition's own core tree is 202.8 to 264.5 ps against its 205 ps share,
  missed by three layouts of the tree.
- Top setup: -27.6 ps at SS in build 12's sign-off, at the partitions'
  north-edge pins that long crossbar wires reach with 130 to 200 ps of slew,
  and on the held AHB-Lite fields (-11.9 ps against their 600 ps limit)
  that the shift session padded. Flat timing reads -85.1 ps at the same
  pins of `u_port7`: the partition models gave each check for an ideal
  edge, and write_timing_model leaves out the derates. The models now carry
  slew tables (the release run is built on them); the derates are still
  missing from their checks.
- Top shift hold: -10.5 ps at FF on 8 endpoints in build 12 (the held AHB-Lite
  fields into the core registers), because the `hclk` delay line speeds up
  more from SS to FF than the core clock's trunk. Flat shift hold in build
  12 was led by the RMMI TX outputs, which the top's shift SDC now cuts as
  the partition's does, and by the paths between the partitions and the
  crossbar, whose `scan_clk` pins are balanced from the release run on.
- The top's IR item is a `tool:` row: build 11's sign-off drew each
  partition's current at one node and read 3.14% VDD and 3.21% VSS against
  the top's 2%, while the project's own analysis of that layout with the
  current spread along each partition's pins (`make ir_spread`) reads 0.949%
  and 0.945%; the IR sum over both levels, which adds sign-off's figures,
  fails at 4.07% against 3%. Sign-off has not yet been run again on a newer
  top.
- Hold buffers were about 12% of the top's own cells in build 11, against
  5%; the release run's shift stage put in 2,201 against build 11's 4,068.
- The release run is not finished (see above), and sign-off's record is to
  be written again (`signoff run --record`) from its layout.
- The partition's starting utilization is 54.44% on the outline frozen with
  the RTL, outside the own check's 0.1-point band.
- Sizes: the partition places about 27,000 cells before the tree against
  its 22,000 estimate, and the top's own logic about 40,000 against 16,000;
  the specification's *Sizing* corrects the plan.
- Weaknesses seen and not yet acted on: with a NAC arriving during hibernate
  entry the port replays some frames twice before its restore AFC, which the
  specification allows but wastes the link; the TX link layer keeps the TX
  FIFO short by a line-rate estimate, not by the FIFO's level; the port's
  initialisation count has no reset, by design. Chains now change clock
  leaf about once a leaf, and their scan wiring grew from about 16 mm to
  115 mm in the partition. The partition's views are written without the
  SDC's derates, so the top's view-based hold at the partition pins can be
  up to about 9 ps optimistic at FF; only flat timing judges it. The router
  drops the trunk's spacing rule on some legs (GRT-0273), unevenly between
  the row's halves.

## Using it

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: installs what it needs, then `make ci`; 17 minutes in the last clean clone on this machine with an empty HOME, beside two OpenROAD runs and a sign-off run (commit 9d6a250: 12 passed, 0 failed) |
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
