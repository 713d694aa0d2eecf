# Bosun-BWV

Bosun-BWV is the beamforming-weight verifier of a fronthaul test ASIC. It takes the O-RAN fronthaul (eCPRI over 25GbE) that drives 16 antenna paths of a 64T64R radio, recomputes every antenna RE from the layer data and the beamforming weights, and compares the result with the radio's own frequency-domain taps, which arrive on two 64b/66b lanes. Squared errors are summed per beam and slot and sent to the host as result packets. The block is written in SystemVerilog and taken to layout in ASAP7 at 1,228.8 MHz with OpenROAD-flow-scripts and the project's own Tcl stages.

![Routed layout](runs/route-10.png)

Run route-10, the final database of `make signoff` from a clean checkout of commit 18f5eea (release 1.1): the 16 grid macros (black) in the west and east banks, the weight and accumulator macros on the north and south edges of the centre, and the standard cells coloured by unit (lanes red, grid layers blue in the channels, weight stores teal, sequencer green, tap receivers light green, ingress purple, result brown).

## Status

The block is **signed off**. Run route-10, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 18f5eea in an empty build folder, with the locked limits beside the checkout, gave `SIGNOFF PASS` with 28 checks passed (`lock` among them, the rest not applicable), and every one of the project's own checks passed, as did the views and their read-back, the hand-off reports and the simulations (`make signoff` ended with status 0). The release run of the sign-off command, `signoff run signoff/bwv.toml --release` on route-10's database, gave `SIGNOFF PASS` with 29 checks passed (`lock`, `goals` and `record` among them, `doc/release.rst`). `signoff/pending` has no row left, so the file is gone.

Release 1.1 is route-10. Its clock tree stage (runs cts-05 and cts-06) replaces the builder's top of the core tree with a planned BUFx24 top, takes the clock gates off the builder's tree and hangs each group at a measured level, keeps the core's scan gate on the `scan_clk` port net, and crosses the die to the lane muxes with two BUFx24 a lane. Against release 1.0.1 (route-09) it brings core_clk's insertion at SS from 369.6 to 316.2 ps and `scan_clk`'s from 428.8 to 342.6 ps, extracted. The setup margin fell from +16.6 to +5.4 ps and the VDD drop rose from 2.19% to 2.78%, both within their limits. The run rebuilds on a machine of 15 cores and 48 GiB in 3 h 0 min, and its detailed route peaked at 30.35 GiB.

The RTL was frozen at commit c8c81ce (115,472 synthesized cells, 39,868 um2 with the 21 macros, core 397.44 x 196.56 um and die 401.76 x 200.88 um at 53.98% starting utilization, run syn-02). After the freeze an RTL change needs a reason from a report, a review or a failing test, written in its commit. One such change followed route-03: sign-off's `rtl` check found no partner for registers that synthesis had merged with an equal register, so commit e665bcb drops those registers (115,425 cells, 53.97%).

| target | specification | measured | run, commit |
|---|---|---|---|
| checked REs per microsecond, bench workload | 1,467 or more | 1,474.4 | bench `workload`, route-10 sign-off, 18f5eea |
| lane-to-lane skew absorbed with no error counted | 10.9 ns | 11.0 ns each way, every RE checked, on the RTL and on the synthesized and route-10's final netlists (every bench run passes on both, from four initial states) | bench `skew`; sign-off gatesim, route-10, 18f5eea |
| core_clk setup at SS with 5% OCV and 25 ps uncertainty | 1,228.8 MHz (813.8 ps) | +5.4 ps, extracted (route-09: +16.6 ps) | route-10 sign-off, 18f5eea |
| hold at SS and FF, 8 ps uncertainty | no violation | +5.9 ps over both modes and all corners (at FF), extracted (route-09: +3.1 ps) | route-10 sign-off, 18f5eea |
| fh_clk, lane0_clk and lane1_clk, scan_clk | 390.625, 368.64 and 100 MHz | setup met | route-10 sign-off, 18f5eea |
| port budgets (tap 1,220 ps from the pin; ingress and results 1,020/1,280 ps and capture 440 ps from the mean arrival) | as specified | both modes pass sign-off's sdc and slack checks; tightest output setup slack +23.3 ps at the capture outputs (SS) | route-10 sign-off, 18f5eea |
| clock skew and insertion per domain | 80 ps, 350 ps | extracted, at SS: core_clk 316.2 and 53.0 ps, fh_clk 277.8 and 29.7 ps, lane clocks 175.2 ps at most and 57.9 ps, `scan_clk` 342.6 and 67.0 ps; at FF every insertion is under 243 ps and every skew under 54 ps | route-10, 18f5eea, `make check-clocks` in `make signoff` |
| Gray pointer buses: bit-to-bit skew, every bit | under 120 ps, under 700 ps | worst bus skew 30.9 ps with the launch clocks, slowest bit 298.3 ps, extracted, all 8 buses at both corners | route-10, 18f5eea, `make check-gray` and `make reports` |
| SLVT share of cells | 32% at most | 28.25% (35,813 of 126,763 placed standard cells) | route-10, 18f5eea, `make check-slvt` |
| outline 2:1, west and east short | 2:1 | die 401.76 x 200.88 um (80,706 um2, the locked goal, which sign-off's `goals` check passed) | syn-02, c8c81ce; route-10 sign-off, 18f5eea |
| starting utilization | 54% | 53.97% after the scan swap and taps (53.98% at the RTL freeze) | route-10 floorplan, 18f5eea; CI on every landing |
| routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, 0 router violations, 0 opens and shorts, 0 judged DRC markers on 173 of 861 windows | route-10 sign-off, 18f5eea |
| static IR drop per rail | 3% | 2.78% (19.4 mV) on VDD and 2.31% (16.2 mV) on VSS, both at a BUFx24 of the core tree's planned top, estimate (typical-only macro views); route-09: 2.19% and 2.77% | route-10 sign-off, 18f5eea |
| planned size | about 50,000 placed instances | 115,425 cells synthesized and 126,763 placed (taps excluded), with two antenna lanes, the fewest the design builds; the planned size is corrected in the specification | route-10 sign-off, 18f5eea |
| bench coverage and mutants | 90% of lines and branches | 99.85% of lines, 99.23% of branches; 30 of 30 and 20 of 20 mutants caught | route-10 sign-off, 18f5eea |
| four-state reset simulation, scan shift through all 32 chains | no control output unknown; every chain shifts | reset: pass on the synthesized netlist; scan: all 32 chains shift on route-10's final database | `make reset-sim`, `make scan-sim` in route-10's `make signoff`, 18f5eea |

Closed: the specification, interface note, integration notes, design review table and release note, the reference model, the full RTL at two and three lanes, the twelve bench runs with coverage and mutants in CI, the deskew run on the RTL and both netlists, four bench runs at both lane counts, the constraints of both modes and their crossing list, the floorplan, the late and early Liberty models with their read-back, the clock tree insertion (route-10), and release 1.1: a full `make signoff` from a clean checkout in an empty build folder that passes the sign-off command and every own check within the memory bound, with its views, hand-off reports and simulations. Open: the counters' saturation test (a listed gap), and the design review's minor rows on the clock tree (U1 to U3 in `doc/design_review.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `bwv_pkg.sv` holds the shared sizes and formats |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the Python reference model and the generator of its test case |
| `tests/cases/` | test inputs that the project writes, with their generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the project's flow stages |
| `scripts/` | the project's own checks, simulations and report scripts |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface note, integration notes, design review and release note |
| `runs/` | the table of runs and a record of each run that decided something |

## Build and test

Sign-off is the installed `signoff` command; only its SIGNOFF PASS counts as signed off. The project needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, Tcl with tcllib, jemalloc (Debian's libjemalloc2, which the detailed router runs with) and `signoff`.

| command | what it does |
|---|---|
| `make test` | the CI test: model checks, the bench, coverage, mutants and lock through `signoff`, four runs at both lane counts, the flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each saving a database under `build/flow/`; a stage reruns when the content of its inputs changes |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, a late and an early Liberty model for each mode and corner with tables over input slew and output load, netlist, SPEF under each corner's name and the SDC of each mode, each read back in a fresh session, where every port's earliest and latest figures of the models are compared with the block's own timing |
| `make reports` | the hand-off timing reports: setup, hold and port budgets in both modes at both corners, clock insertion and skew, and every Gray pointer bus |
| `make own-checks`, `make sims` | the project's own clock, Gray-bus and SLVT checks on a database, and the four-state reset and scan shift simulations |
| `make stage-report STAGE=...`, `make congestion-map STAGE=...` | timing, size, DEF, layout picture and congestion map of one stage, for the run records |
| `make signoff` | everything from a clean checkout to GDS, then `signoff` with the views, reports, simulations and lane check beside it, and the own checks on the extracted views |

`build/` is a scratch folder; nothing in it is committed.
