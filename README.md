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

![ulm_top build 19 after its fourth ECO round (runs/ulm_top_build19.rst, flow of commit 1a98abb with the trial round; the final stage's picture, reduced with ImageMagick convert -resize 1400x -colors 64): the eight partitions in a row over the port strip on the south edge, the crossbar band and the frame banks above them, the host side at the north centre](runs/ulm_top_build19.png)

The design is **not signed off**. The partition is, on the current RTL. The top has been laid out on it (build 19) but misses setup by 36.0 ps at its final stage, and has had no whole sign-off run. The last top that had one (build 18, on the RTL before the TX path mends and partition build 9's views) passes every sign-off check but IR drop, which stays open on a fault of the sign-off command's IR step (a `tool:` row), and misses the core clock insertion and flat timing in the project's own checks.

The RTL was last changed at commit 04cad46. With commit 276fad6 it mends
three faults of the port's TX path: the eight-ALIGN run of a lane start now
goes ahead of every other word (an AFC loaded in the cycle of the lane start
or waiting while the TX side was in reset, and an idle ALIGN inserted by the
TX FIFO's read side, could leave ahead of it); hibernate entry and exit end
with every `AFC_TIMEOUT` (they waited for an empty TX FIFO that a timer
shorter than a word's way through it never let empty); and frames leave with
every `AFC_TIMEOUT` (below HS-G5 a timer shorter than a symbol clock made an
AFC due whenever the TX link layer's output register was free, and control
words went ahead of frame words, so frames never left; control and frame
words now go in turn). Each has a check in the port bench that fails on the
RTL before and passes now. The mends before them, at commit 6153252, are in
the run records. Synthesis maps every synchronous reset as one gate at the
register's D, which the four-state simulation of the netlists needs.

- The partition, build 11 on that RTL (runs/ulm_port_build11.rst, commit
  c39ed77): `SIGNOFF PASS ulm_port: 28 passed` in a whole run with
  `--record` (29 passed on its rebuild of 30 December), setup +1.9 ps, hold +6.1 ps, IR 0.814% VDD and 0.843% VSS.
  Its ECO rounds each read about +13 ps in their own reports and missed by
  6 to 57 ps once routed, on the RX queue's ready and reset nets; a fourth
  and fifth round and a last stage of threshold swaps that leaves every wire
  as routed closed it. Port throughput 1.000 words a cycle, 17.9 core cycles
  from NAC to replay with the TX idle and 24.9 at a frame boundary; mutants
  29 of 30 and 19 of 20. Build 10, on the RTL of 276fad6, failed sign-off on
  a slew of 320.022 ps and on a race of the port bench's scan run, both
  mended.
- The top on partition build 11's views, build 19 (runs/ulm_top_build19.rst,
  flow of commit 1a98abb): both levels were rebuilt from an empty folder on
  30 December 2026 and repeated the first layout's figures stage by stage.
  The partition's rebuild passed a whole sign-off again (`SIGNOFF PASS
  ulm_port: 29 passed`, setup +1.9 ps, hold +6.1 ps). The top routed with 0
  violations, and after three ECO rounds its final stage reads setup -36.0
  ps at SS (TNS -42.2 ps, port 0's egress word register `d[37]`), hold +15.2
  ps at SS and +3.4 ps at FF. A trial fourth round that pulled 60 more
  egress and ingress registers toward their partition pins ended at -44.9 ps
  (TNS -82.7 ps) on three registers that it had not moved, so the flow keeps
  three rounds. These registers have to be placed at their partition pins
  before the route. Build 19 has no whole sign-off run; a run of every check
  but gatesim on the fourth round's database passed the twelve checks that
  ended in the time left (function, logic, grid and placement); its timing,
  routing, power, IR, DRC and LVS checks have no result (see the record).
  Everything below about the top is from build 18, on the RTL of 87c704d and
  partition build 9's views, unless it names build 19.
- The top, build 18 on that RTL and partition build 9's views
  (runs/ulm_top_mends.rst, flow of commit 7dccd3e): routed with 0
  violations and no SRAM pin open, then three ECO rounds. The third gates
  the hclk registers' scan clock from a core clock leaf, which removes a
  174 ps skew at FF between the hclk and core registers in shift, and pulls
  13 egress word registers back toward their partition pins. Its final
  stage reads setup +2.1 ps at SS, +110.2 ps on the 600 ps held-field
  bound, hold +4.5 ps at FF. A whole sign-off with `--record` on it reads
  `SIGNOFF OPEN ulm_top (not signed off): 28 passed; open: ir`, with setup
  +2.1 ps and hold +4.5 ps over 44,907 timed endpoints in both modes and
  corners; runs/signoff.csv holds its figures.
- Before the third round, a whole sign-off of build 18 read setup -13.5 ps
  at SS and shift hold -23.2 ps at FF, and failed the `close` run of the
  top bench from seed 3 (a fault of the bench, mended in commit dd788cc) and
  a crossing entry that named `bus_reset_n` in shift (mended in 7d8b49e).
  The release run (runs/ulm_top_release_1.rst, commit ae97f5e, on the RTL
  before the mends) is release 1.0, not signed off.
- The top bench of commit 66379f1 on the RTL of 04cad46: all eleven runs
  pass under sign-off (`--only design,bench`, 40 of 40 items, 31.3 s),
  host throughput 4.000 words a cycle; mutants 26 of 30 and 20 of 20,
  lines 98.6% and branches 98.7% (`--only coverage,mutants`, 31 December).
  It adds one-word parked frames with `host_space` checked in every cycle
  (shortframes) and a reset while every bank drains (resets), which catch
  two one-line faults that passed every earlier run and the control mutant
  that survived build 18's sign-off (doc/verification_top.rst, *Mutants*).
  On the synthesized netlist, with partition build 11's views rebuilt,
  sign-off's gatesim passed all eleven runs from three random starts and
  from all ones (44 runs, `--only gatesim --out build/tb39/so_gate`). Its item
  for the final netlist failed to build, because the top had not been laid
  out on this machine, so the new bench has not been run on a laid-out top.

## Targets and results

Slack is at SS (0.63 V, 100 C) with 5% OCV and the SDC's uncertainties; hold
is also checked at FF. Each figure names its run record in runs/ and the
commit of the flow that made it.

| target | specification | measured | run, commit |
|---|---|---|---|
| `ulm_port` cells | about 22,000 | 26,400 synthesized; 33,745 placed after the tree, hold repair and the ECO rounds (final stage report) | runs/ulm_port_build11.rst, build 11, c39ed77 |
| `ulm_port` core_clk setup, routed and extracted | 888.8 ps period, slack >= 0 | +1.9 ps (sign-off) | runs/ulm_port_build11.rst, build 11, c39ed77 |
| `ulm_port` hold, routed (SS and FF, both modes) | slack >= 0 | func +43.4 ps SS, +12.0 ps FF; shift +43.4 ps SS, +6.1 ps FF (sign-off) | runs/ulm_port_build11.rst, build 11, c39ed77 |
| RMMI at the top pins, routed (through the port strip) | 892 ps budgets, slack >= 0 | setup: TX +73.4 ps, RX +148.7 ps worst over the ports (the final stage report on the views); met in every mode and corner (sign-off) | runs/ulm_top_mends.rst, build 18, 7dccd3e |
| symbol clock insertion and skew | at most 350 ps, 80 ps | flat over both levels (`make clock_tree`, build 18): worst insertion 250.1 ps, worst skew 18.1 ps; in the partition, from its pin with the strip's 27 ps as source latency: tx 127.1 to 132.3 ps, rx 217.8 to 253.5 ps (build 11's final stage report) | runs/ulm_top_mends.rst, build 18, 7dccd3e; runs/ulm_port_build11.rst, build 11, c39ed77 |
| TX port flop insertion | at most 250 ps | 125.4 ps flat (`make clock_tree`, build 18); 132.3 ps in build 11's final stage report | runs/ulm_top_mends.rst, build 18, 7dccd3e; runs/ulm_port_build11.rst, build 11, c39ed77 |
| core_clk insertion in the partition | 205 ps (share of 595 ps) | 207.2 to 266.2 ps, skew 59.0 ps (own tree, final stage report), a miss | runs/ulm_port_build11.rst, build 11, c39ed77 |
| core_clk insertion from the top root | at most 595 ps, skew 100 ps | flat over both levels (`make clock_tree`, build 18): 540.1 to 627.8 ps over 99,954 sinks, skew 87.7 ps, an insertion miss; the release run read 640.4 and 98.4 ps flat | runs/ulm_top_mends.rst, build 18, 7dccd3e; runs/ulm_top_release_1.rst, release run, ae97f5e |
| Gray buses | delay 600 ps, skew 120 ps | 325.9 ps, 37.1 ps worst over four buses at SS (`make gray_bus` on partition build 11's rebuild; doc/figures/gray_table.rst still shows build 9) | runs/ulm_top_build19.rst, build 11, c39ed77 |
| `ulm_port` static IR drop | at most 1% | 0.814% VDD, 0.843% VSS (sign-off) | runs/ulm_port_build11.rst, build 11, c39ed77 |
| hold buffers | under 5% of cells | partition 1,382 at the tree stage of build 9 (4.3% of its 32,339 placed cells); top, release run: 2,081 at the tree stage (140 on scan links, 907 on functional paths, 1,034 at ports), 2,201 in the shift stage and 354 in the ECO rounds, 4,636 of the top's 53,004 placed cells (8.7%) | runs/ulm_port_mends.rst; runs/ulm_top_release_1.rst, release run, ae97f5e |
| `ulm_top` routing | no violation | 0 router violations after the route and each ECO round; sign-off routing, DRC and LVS pass | runs/ulm_top_mends.rst, build 18, 7dccd3e |
| `ulm_top` DRC | no class of error beyond a stock block's | pass (sign-off, 3 of 3) | runs/ulm_top_mends.rst, build 18, 7dccd3e |
| `ulm_top` static IR drop | at most 2% (the top's share) | sign-off 3.13% VDD and 3.19% VSS at partition nodes on build 18, where it draws each partition's current at one node (a `tool:` row, tried again); 0.938% VDD and 0.945% VSS with each partition's 29.60 mW spread along its pins (`make ir_spread`, release run, not rerun on build 18) | runs/ulm_top_mends.rst, build 18, 7dccd3e; runs/ulm_top_release_1.rst, release run, ae97f5e |
| `ulm_top` slack, routed and extracted | slack >= 0 | build 19's final stage: setup -36.0 ps at SS after three ECO rounds, -44.9 ps after a trial fourth, a miss; build 18, sign-off: setup +2.1 ps, hold +4.5 ps, every mode and corner met (45 of 45); flat over both levels (`make flat_timing`): func setup -15.4 ps at SS into `u_port2`, shift hold -62.1 ps at FF from `u_port4/core_rx_data`, a miss | runs/ulm_top_build19.rst, build 19, 1a98abb; runs/ulm_top_mends.rst, build 18, 7dccd3e |
| slew | at most 320 ps | partition: 0 pins over, worst 306.9 ps (sign-off, build 11); top: 0 pins over (sign-off's electrical check, build 18) | runs/ulm_port_build11.rst, build 11, c39ed77; runs/ulm_top_mends.rst, build 18, 7dccd3e |
| `ulm_top` own cells | about 16,000 | 30,829 synthesized, 52,675 placed (sign-off) | runs/ulm_top_mends.rst, build 18, 7dccd3e |
| port throughput (`bench_port_words_per_cycle`) | at least 1.0 | 1.000 | partition sign-off of build 11, bench check, c39ed77 |
| host throughput (`bench_host_words_per_cycle`) | at least 4.0 | 4.000 | top bench under sign-off (`--only design,bench`), workload run, 7e910dc |
| NAC to first replayed symbol | at most 32 core cycles | 17.9 with the TX idle, 24.9 at a frame boundary while frames stream (worst over the nac run) | partition sign-off of build 11, bench check, c39ed77 |
| partition starting utilization | 54% | 54.44% on the outline frozen with the RTL; the own check's band of 0.1 points fails | `make utilization`, runs/ulm_port_closure_1.rst, a797573 |
| outlines | partition at most 14,302 um2, top at most 282,511 um2 | 14,301.9 um2 (183.924 x 77.760 um); 281,524.6 um2 (1511.136 x 186.300 um), sign-off's goals pass | runs/ulm_top_release_1.rst, release run, ae97f5e |
| channels between partitions | at most 12 um | 4.428 um, on the 4.320 um port strip (own channel check) | runs/ulm_top_release_1.rst, release run, ae97f5e |
| SLVT share | at most 35% | 8.3% partition, 3.8% of the top's own cells, 7.5% flat (`make slvt`) | runs/ulm_top_release_1.rst, release run, ae97f5e |
| mutants caught | 26 of 30, 14 of 20 control | `ulm_port` 29 of 30 and 19 of 20 (sign-off of build 11); `ulm_top` 26 of 30, 20 of 20 (`--only coverage,mutants` with the bench of 66379f1; 27 of 30 and 19 of 20 in the sign-off of build 18) | partition and top sign-off; doc/verification_top.rst |
| coverage | 90% lines and branches | `ulm_port` 99.1% and 99.4%; `ulm_top` 98.6% and 98.7% | doc/verification.rst, doc/verification_top.rst |
| scan shift simulation | every chain shifts | `ulm_port` 8 chains and `ulm_top` 72 chains on their final netlists, 2,315 shift cycles, with every RMMI, host and AHB-Lite input random on each shift cycle (`make scan_sim` on build 18 over build 9) | runs/ulm_top_mends.rst, build 18, 7dccd3e |
| four-state simulation | no control output unknown after reset | pass on the RTL of both levels and on both final netlists (partition 0 of 25,867 samples unknown, top 0 of 254,971; `make fourstate_netlist` on build 18 over build 9) | runs/ulm_top_mends.rst, build 18, 7dccd3e |

## What is open

signoff/pending lists each miss with its figure. In short:

- The top on the current RTL (build 19) misses setup: -36.0 ps at SS after
  three ECO rounds, on port 0's egress word register, which sits 350 um from
  its partition pin. Each round that pulls such registers to their pins
  reroutes the wires around them and slows registers that it left in place,
  so the egress and ingress registers of the crossbar's first stage have to
  be placed at their partition pins before the route. The top then needs a
  whole sign-off run on the current RTL.
- The core clock: flat over both levels (`make clock_tree`) build 18 reads
  627.8 ps of insertion against 595 ps, with 87.7 ps of skew. The trunk
  reaches the partition pins 44 to 72 ps later routed than at the tree stage,
  since its nets gain coupling once the signals are routed, and the
  partition's own core tree is 183 to 265 ps against its 205 ps share,
  missed by three layouts of that tree.
- Flat timing across both levels (`make flat_timing`) on build 18: func
  setup -15.4 ps at SS from the crossbar's port 2 registers into `u_port2`,
  and shift hold -62.1 ps at FF from `u_port4/core_rx_data` into the
  crossbar's register beside it. Sign-off, which times the partitions by
  their views, reads both as met.
- The top's IR item is a `tool:` row: sign-off draws each partition's
  current at one node and reads 3.13% VDD and 3.19% VSS on build 18 against
  the top's 2%, while the project's own analysis with the current spread
  along each partition's pins (`make ir_spread`) read 0.938% and 0.945% on
  the release layout; the IR sum over both levels, which adds sign-off's
  figures, reads 3.93% VDD and 4.03% VSS against 3%.
- Hold buffers were 8.7% of the top's placed cells in the release run
  (4,636 of 53,004), against 5%; build 18's count has not been taken.
- The partition's starting utilization is 54.44% on the outline frozen with
  the RTL, outside the own check's 0.1-point band.
- Sizes: the partition places about 27,000 cells before the tree against
  its 22,000 estimate, and the top's own logic about 40,000 against 16,000;
  the specification's *Sizing* corrects the plan.
- Two mutants survive the partition's sign-off without a test that kills
  them: the quiet request's synchronizer in the TX FIFO with its reset value
  stuck at 0, which shows only as a quiet acknowledge that reads 0 for two TX
  clocks after a TX reset ending while the hibernate manager asks for quiet
  (a trial run with hibernate requested under `CTRL.tx_reset` did not tell it
  from the RTL); and the elastic buffer's write address bit 2 stuck at 0 in
  the hold after a one-cycle reset, which the lane's reset synchronizer never
  gives the buffer inside the port (runs/ulm_port_build11.rst).
- The partition's setup margin is +1.9 ps at sign-off, from threshold swaps
  on the routed database after five ECO rounds; the rounds' own reports read
  the RX queue's ready and reset nets up to 50 ps fast.
- Weaknesses seen and not yet acted on: with a NAC arriving during hibernate
  entry the port replays some frames twice before its restore AFC, which the
  specification allows but wastes the link; the TX link layer now fills
  the TX FIFO while frames stream, so a replay that starts then waits behind
  up to 8 words (the 32-cycle NAC figure holds with the TX idle and at a
  frame boundary; a NAC that meets a frame in progress also waits for the
  rest of it, 34.3 cycles at worst in the nac run); with `AFC_TIMEOUT`
  below a symbol clock, AFC words take every other TX word; the port's
  initialisation count has no reset, by design. A lane whose writer starts
  2.5 to 4.5 symbols into its ALIGN run finds no partner for the rest of
  the run, and deskew flags faults and an overflow until the next idle
  ALIGN, at any depth (seen in a module-level simulation of the elastic
  buffers and deskew outside the repository, 25 of 480 runs with random
  lane starts; the port bench does not start a lane that late). Chains now change clock
  leaf about once a leaf, and their scan wiring grew from about 16 mm to
  115 mm in the partition. The partition's views are written without the
  SDC's derates, so the top's view-based hold at the partition pins can be
  up to about 9 ps optimistic at FF; only flat timing judges it. The
  hclk registers' scan clock and the pulled egress registers exist only as
  the third ECO round's edits on the routed top: the tree and shift stages
  before the route still build the hclk delay line that the round removes.
  OpenSTA's `all_registers -clock` counts the hclk registers as core clock
  sinks through the new gate, so the final stage's core clock line does too
  (the clock tree check leaves them out, the clock table's script does not
  yet, so doc/figures/clock_table.rst still shows the release run).

## Using it

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: installs what it needs, then `make ci`; about 17 minutes in the last clean clone with an empty HOME, beside the partition flow at 8 threads (commit 4322805: 12 passed, 0 failed); 12 minutes at commit 9db90ef beside lighter runs |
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
