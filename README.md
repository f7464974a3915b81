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

![ulm_top placed (run ulm_top_place_2, reduced from runs/ulm_top_place_2.png with ImageMagick convert -resize 1400x): eight partitions along the south edge, each bank's SRAM pair north of its partition](runs/ulm_top.png)

The design is **not signed off**. It is placed at both levels at full size
and at the real clocks; clock trees, routing and the whole sign-off run are
the next work.

## Targets and results

All slack is at SS (0.63 V, 100 C) with 5% OCV, the SDC's uncertainties,
ideal clocks and placement parasitics, from our own flow's report
(`make report`). Figures name the run record in runs/ and the commit of the
RTL they were made from.

| target | specification | measured | run, commit |
|---|---|---|---|
| `ulm_port` placed cells | about 22,000 | 27,179 (128-word RX queue; estimate corrected in the specification) | runs/ulm_port_place_4.rst, 9400bc4 |
| `ulm_port` core_clk setup, placed | 888.8 ps period, slack >= 0 | +13.5 ps | runs/ulm_port_place_4.rst, 9400bc4 |
| `ulm_port` symbol clocks setup, placed | 1371.7 ps, slack >= 0 | +203.6 (tx), +370.6 (rx) ps | runs/ulm_port_place_4.rst, 9400bc4 |
| `ulm_top` own placed cells | about 16,000 | 35,859 (25,563 synthesized) | runs/ulm_top_place_2.rst, d0a72ab |
| `ulm_top` core_clk setup, placed | slack >= 0 | -98.2 ps (119 endpoints) | runs/ulm_top_place_2.rst, d0a72ab |
| `ulm_top` hclk setup, placed | slack >= 0 | +1,628.3 ps | runs/ulm_top_place_2.rst, d0a72ab |
| port throughput (`bench_port_words_per_cycle`) | at least 1.0 | 1.000 | port bench, workload run, 9400bc4 |
| host throughput (`bench_host_words_per_cycle`) | at least 4.0 | 4.000 | top bench, workload run, d0a72ab |
| NAC to first replayed symbol | at most 32 core cycles | 18.2 (worst over the nac run) | port bench, nac run, 9400bc4 |
| partition starting utilization | 54% | 53.9% | floorplan check, 9400bc4 |
| channels between partitions | at most 12 um | 4.4 um | runs/ulm_top_place_2.rst, d0a72ab |
| SLVT share | at most 35% | 0.0% (partition) | runs/ulm_port_place_4.rst |
| mutants caught, `ulm_port` | 26 of 30, 14 of 20 control | 25 of 30; control passed | signoff --only mutants, df59c3d |
| mutants caught, `ulm_top` | 26 of 30, 14 of 20 control | 25 of 30; control passed | signoff --only mutants, df59c3d |

Clock insertion and skew, Gray-bus skew, IR drop, DRC and LVS need the clock
tree and routing, which have not been built yet.

## What is open

- Clock trees, routing, GDS, hand-off views and the whole `signoff run` at
  both levels; scan chains are swapped in but not stitched.
- The top's core_clk paths at placement (-98.2 ps): the ready flop toward
  each partition and the host inputs into the space counters.
- Sizes: the partition places 27,179 cells against its 22,000 estimate
  (the 128-word RX queue that the credit loop needs) and the top's own logic
  35,859 against 16,000. The specification's *Sizing* corrects the plan.
- Mutant survivors of both benches (signoff/pending).
- Coverage, gate-level simulation, the scan shift simulation, the four-state
  simulation and our own clock, Gray-bus, IR and flat-timing scripts have not
  been written or run yet.
- Weaknesses seen and not yet acted on: the top bench's eight runs took 44 s
  together on a loaded machine, over the 40 s budget; with a NAC arriving
  during hibernate entry the port replays some frames twice before its
  restore AFC (14 replays for 9 outstanding frames), which the specification
  allows but wastes the link; the TX link layer keeps the TX FIFO short by a
  line-rate estimate, not by the FIFO's level; the port's initialisation
  count has no reset, by design, so its value after power-up is undefined.

## Using it

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: installs what it needs, then `make ci`; about 35 minutes on this machine (34 in the last clean run), most of it the top's mutants |
| `make ci` | sign-off's lock, design, bench and mutant checks on both levels, the partition flow through placement with its checks, early sign-off on both levels, the floorplan check |
| `make place report` | partition flow through detailed placement and its timing report (`LEVEL=ulm_top` for the top) |
| `make bench` | both testbenches under sign-off |
| `make model` | the Murphi models and the reference model's self-test (needs Debian's rumur; not in CI) |

The project needs these tools on the path: `signoff` (the project's sign-off
command, which judges every result), OpenROAD, Yosys with `read_slang`,
Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. `build/` holds every result and is not
committed.

## Documents

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst, the
models are described in doc/model.rst, the test plans in doc/verification.rst
and doc/verification_top.rst, and integration notes in doc/integration.rst.
runs/README.rst keeps the table of runs.
