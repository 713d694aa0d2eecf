# Bosun-BWV

Bosun-BWV is the beamforming-weight verifier of a fronthaul test ASIC. It takes the O-RAN fronthaul (eCPRI over 25GbE) that drives 16 antenna paths of a 64T64R radio, recomputes every antenna RE from the layer data and the beamforming weights, and compares the result with the radio's own frequency-domain taps, which arrive on two 64b/66b lanes. Squared errors are summed per beam and slot and sent to the host as result packets. The block is written in SystemVerilog and taken to layout in ASAP7 at 1,228.8 MHz with OpenROAD-flow-scripts and the project's own Tcl stages.

![Routed layout](runs/route-11.png)

Run route-11, the final database of `make signoff` from a clean checkout of commit ddb6897 (release 1.2): the 16 grid macros (black) in the west and east banks, the weight and accumulator macros on the north and south edges of the centre, and the standard cells coloured by unit (lanes red, grid layers blue in the channels, weight stores teal, sequencer green, tap receivers light green, ingress purple, result brown).

## Status

The block is **signed off**. Run route-11, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit ddb6897, with the locked limits beside the checkout, gave `SIGNOFF PASS` with 28 checks passed (`lock` among them, the rest not applicable), and every one of the project's own checks passed, as did the views and their read-back, the twelve hand-off reports, the simulations and the lane runs (`make signoff` ended with status 0). The build folder held the stages up to the detailed route from the same run's first part, `make gds` from a clean checkout of c7dfa7d in an empty folder; between the two commits no input of those stages changed except the RTL's three-lane logic and comments, and the synthesis stage found the netlist equal but for source locations (`runs/route-11.rst`). The release run of the sign-off command, `signoff run signoff/bwv.toml --release` on route-11's database, gave `SIGNOFF PASS` with 29 checks passed (`lock`, `goals` and `record` among them, `doc/release.rst`). `signoff/pending` has no row.

Release 1.2 is route-11. It repairs five RTL defects found by driving the block at its ports: the tap lanes' sync header order (IEEE 802.3 clause 49), slots lost as overruns without back-pressure (slots now take the accumulator banks in turn), grid tags that aliased after 2,048 slots (the tag now holds the whole slot count), two markers at one word position counted once, and, with three antenna lanes, the words of an RE pair cut short counted nowhere. `make check-gray` now judges both corners, `make reports` fails on a report that ends in FAIL, and the overflow gate ahead of the detailed route reads the shift hold session's report too. The ECO stage mends setup by a Vt swap outside the resizer, whose setup repair crashes on the routed database. Against release 1.1 the setup margin rose from +5.4 to +12.1 ps and the VDD drop fell from 2.78% to 2.55%; hold fell from +5.9 to +5.1 ps.

The RTL was frozen at commit c8c81ce (115,472 synthesized cells, 39,868 um2 with the 21 macros, core 397.44 x 196.56 um and die 401.76 x 200.88 um at 53.98% starting utilization, run syn-02). After the freeze an RTL change needs a reason from a report, a review or a failing test, written in its commit. One such change followed route-03: sign-off's `rtl` check found no partner for registers that synthesis had merged with an equal register, so commit e665bcb drops those registers (115,425 cells, 53.97%). The five repairs of release 1.2 followed a test at the ports and a review (commits 11afadc to 760d6e8; 115,335 cells).

| target | specification | measured | run, commit |
|---|---|---|---|
| checked REs per microsecond, bench workload | 1,467 or more | 1,474.4 | bench `workload`, route-11 sign-off, ddb6897 |
| lane-to-lane skew absorbed with no error counted | 10.9 ns | 11.0 ns each way, every RE checked, on the RTL and on the synthesized and route-11's final netlists (every bench run passes on both, from four initial states) | bench `skew`; sign-off gatesim, route-11, ddb6897 |
| core_clk setup at SS with 5% OCV and 25 ps uncertainty | 1,228.8 MHz (813.8 ps) | +12.1 ps, extracted, at a capture output; registers +15.9 ps (route-10: +5.4 ps) | route-11 sign-off, ddb6897 |
| hold at SS and FF, 8 ps uncertainty | no violation | +5.1 ps over both modes and all corners (at FF), extracted (route-10: +5.9 ps) | route-11 sign-off, ddb6897 |
| fh_clk, lane0_clk and lane1_clk, scan_clk | 390.625, 368.64 and 100 MHz | setup met | route-11 sign-off, ddb6897 |
| port budgets (tap 1,220 ps from the pin; ingress and results 1,020/1,280 ps and capture 440 ps from the mean arrival) | as specified | both modes pass sign-off's sdc and slack checks; tightest output setup slack +12.1 ps at the capture outputs (SS) | route-11 sign-off, ddb6897 |
| clock skew and insertion per domain | 80 ps, 350 ps | extracted, at SS: core_clk 315.8 and 44.4 ps, fh_clk 269.2 and 33.1 ps, lane clocks 177.7 ps at most and 59.8 ps, `scan_clk` 339.8 and 59.8 ps; at FF every insertion is under 251 ps and every skew under 54 ps | route-11, ddb6897, `make check-clocks` in `make signoff` |
| Gray pointer buses: bit-to-bit skew, every bit | under 120 ps, under 700 ps | worst bus skew 33.0 ps with the launch clocks, slowest bit 299.5 ps at SS (15.7 and 148.3 ps at FF), extracted, all 8 buses judged at both corners | route-11, ddb6897, `make check-gray` and `make reports` |
| SLVT share of cells | 32% at most | 29.85% (37,796 of 126,629 placed standard cells) | route-11, ddb6897, `make check-slvt` |
| outline 2:1, west and east short | 2:1 | die 401.76 x 200.88 um (80,706 um2, the locked goal) | syn-02, c8c81ce; route-11 sign-off, ddb6897 |
| starting utilization | 54% | 53.97% after the scan swap and taps (53.98% at the RTL freeze) | route-11 floorplan, c7dfa7d; CI on every landing |
| routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, 0 router violations, 0 opens and shorts, 0 judged DRC markers | route-11 sign-off, ddb6897 |
| static IR drop per rail | 3% | 2.55% (17.9 mV) on VDD, at a grid macro's clock head buffer, and 2.32% (16.2 mV) on VSS, at a BUFx24 of the core tree's planned top, estimate (typical-only macro views); route-10: 2.78% and 2.31% | route-11 sign-off, ddb6897 |
| planned size | about 50,000 placed instances | 115,335 cells synthesized and 126,629 placed (taps excluded), with two antenna lanes, the fewest the design builds; the planned size is corrected in the specification | route-11 sign-off, ddb6897 |
| bench coverage and mutants | 90% of lines and branches | 99.85% of lines, 99.07% of branches; 30 of 30 and 20 of 20 mutants caught | route-11 sign-off, ddb6897 |
| four-state reset simulation, scan shift through all 32 chains | no control output unknown; every chain shifts | reset: pass on the synthesized netlist; scan: all 32 chains shift on route-11's final database | `make reset-sim`, `make scan-sim` in route-11's `make signoff`, ddb6897 |

Closed: the specification, interface note, integration notes, design review table and release note, the reference model, the full RTL at two and three lanes, the twelve bench runs with coverage and mutants in CI, the deskew run on the RTL and both netlists, four bench runs at both lane counts, the constraints of both modes and their crossing list, the floorplan, the late and early Liberty models with their read-back, the clock tree insertion, and release 1.2: `make signoff` from a clean checkout that passes the sign-off command and every own check within the memory bound, with its views, hand-off reports and simulations. Open: the counters' saturation test (a listed gap), the design review's minor rows on the clock tree (U1 to U3) and on the release 1.2 RTL (V2, V3, stated in the documents), in `doc/design_review.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `bwv_pkg.sv` holds the shared sizes and formats |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the Python reference model and the generator of its test case |
| `tests/cases/` | test inputs that the project writes, with their generator |
| `tests/bench/` | a second bench of the same top, with two runs that cut work by a core reset |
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
| `make test` | the CI test: model checks, the bench, coverage and mutants (with the second bench's runs) and lock through `signoff`, four runs at both lane counts, the flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each saving a database under `build/flow/`; a stage reruns when the content of its inputs changes |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, a late and an early Liberty model for each mode and corner with tables over input slew and output load, netlist, SPEF under each corner's name and the SDC of each mode, each read back in a fresh session, where every port's earliest and latest figures of the models are compared with the block's own timing |
| `make reports` | the hand-off timing reports: setup, hold and port budgets in both modes at both corners, clock insertion and skew, and every Gray pointer bus |
| `make own-checks`, `make sims` | the project's own clock, Gray-bus and SLVT checks on a database, and the four-state reset and scan shift simulations |
| `make stage-report STAGE=...`, `make congestion-map STAGE=...` | timing, size, DEF, layout picture and congestion map of one stage, for the run records |
| `make signoff` | everything from a clean checkout to GDS, then `signoff` with the views, reports, simulations and lane check beside it, and the own checks on the extracted views |

`build/` is a scratch folder; nothing in it is committed.
