# Bosun-BWV

Bosun-BWV is the beamforming-weight verifier of a fronthaul test ASIC. It takes the O-RAN fronthaul (eCPRI over 25GbE) that drives 16 antenna paths of a 64T64R radio, recomputes every antenna RE from the layer data and the beamforming weights, and compares the result with the radio's own frequency-domain taps, which arrive on two 64b/66b lanes. Squared errors are summed per beam and slot and sent to the host as result packets. The block is written in SystemVerilog and taken to layout in ASAP7 at 1,228.8 MHz with OpenROAD-flow-scripts and the project's own Tcl stages.

![Placed layout](runs/place-02.png)

Run place-02: the 16 grid macros (black) in the west and east banks, the weight and accumulator macros on the north and south edges of the centre, and the standard cells coloured by unit (lanes red, grid layers blue in the channels, weight stores teal, sequencer green, tap receivers light green, ingress purple, result brown).

## Status

The design is **not signed off**. The RTL, the testbench, the reference model, the constraints of both modes and the flow through detailed placement are in place, and CI runs the bench, mutants, both lane counts, the flow through global placement and the early sign-off checks. Placed timing misses the bar that this stage needs by 22 ps (run place-02), and clock trees, routing, GDS and the full `signoff` run are still to come. Every check that the full run would fail now is listed in `signoff/pending`.

| target | specification | measured | run, commit |
|---|---|---|---|
| checked REs per microsecond, bench workload | 1,467 or more | 1,474.4 | bench `workload`, 05ee1fc |
| lane-to-lane skew absorbed with no error counted | 10.9 ns | 11.0 ns each way, every RE checked | bench `skew`, 05ee1fc |
| core_clk setup at SS with 5% OCV and 25 ps uncertainty | 1,228.8 MHz (813.8 ps) | WNS -63.1 ps, TNS -51.5 ns after placement, ideal clocks | place-02, 8c973da |
| hold at SS and FF, 8 ps uncertainty | no violation | -10 ps at SS after placement, before the tree; FF not run | place-02, 8c973da |
| fh_clk, lane0_clk and lane1_clk, scan_clk | 390.625, 368.64 and 100 MHz | not reported separately yet | |
| port budgets (tap 1,220 ps from the pin; ingress and results 1,020/1,280 ps and capture 440 ps from the mean arrival) | as specified | written in the SDC; `signoff --early` passes sdc, constrained and exceptions | early run on place-01's stitched database, 009f235 |
| clock skew and insertion per domain | 80 ps, 350 ps | no clock tree yet | |
| Gray pointer buses: bit-to-bit skew, every bit | under 120 ps, under 700 ps | bounded at 600 ps in the SDC; not measured | |
| SLVT share of cells | 32% at most | 29.1% of placed cells (taps excluded) | place-02, 8c973da |
| outline 2:1, west and east short | 2:1 | die 401.76 x 200.88 um | place-02, 8c973da |
| starting utilization | 54% | 54.02% after the scan swap and taps | place-01, 280c883; CI on every landing |
| routing layers | M1 to M7 signals, M8 and M9 power | set in the flow; not routed yet | |
| static IR drop per rail | 3% | not analysed yet | |
| planned size | about 50,000 placed instances | 115,948 cells synthesized, 120,481 placed (taps excluded), with two antenna lanes, the fewest the design builds | syn-01, ce53b50; place-02, 8c973da |

Closed so far: the specification and interface note, the design review table, the reference model, the full RTL at two and three lanes, the twelve bench runs, mutants over the bars (28 of 30 overall, 19 of 20 in control logic; the survivors are listed by `signoff` in every CI run), the constraints of both modes and the floorplan. Open: placed timing (next: the lane-to-squarer path and the far ends of the scan-enable tree, see place-02), the beams run at three antenna lanes (listed in `signoff/pending`), the clock trees, routing, GDS, the project's own skew, Gray-bus, IR and scan-shift checks, coverage and the full sign-off run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `bwv_pkg.sv` holds the shared sizes and formats |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the Python reference model and the generator of its test case |
| `tests/cases/` | test inputs that the project writes, with their generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the project's flow stages |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface note and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Build and test

Sign-off is the installed `signoff` command; only its SIGNOFF PASS counts as signed off. The project needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, Tcl with tcllib, and `signoff`.

| command | what it does |
|---|---|
| `make test` | the CI test: model checks, the bench, mutants and lock through `signoff`, both lane counts, the flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database under `build/flow/` |
| `make signoff` | the whole `signoff` run |

`build/` is a scratch folder; nothing in it is committed.
