# Bosun-BWV

Bosun-BWV is the beamforming-weight verifier of a fronthaul test ASIC. It takes the O-RAN fronthaul (eCPRI over 25GbE) that drives 16 antenna paths of a 64T64R radio, recomputes every antenna RE from the layer data and the beamforming weights, and compares the result with the radio's own frequency-domain taps, which arrive on two 64b/66b lanes. Squared errors are summed per beam and slot and sent to the host as result packets. The block is written in SystemVerilog and taken to layout in ASAP7 at 1,228.8 MHz with OpenROAD-flow-scripts and the project's own Tcl stages.

![Layout after the clock tree](runs/route-02-cts.png)

Run route-02, the frozen RTL after the clock tree and hold repair: the 16 grid macros (black) in the west and east banks, the weight and accumulator macros on the north and south edges of the centre, and the standard cells coloured by unit (lanes red, grid layers blue in the channels, weight stores teal, sequencer green, tap receivers light green, ingress purple, result brown).

## Status

The design is **not signed off**. The RTL is frozen at commit c8c81ce (115,472 synthesized cells, 39,868 um2 with the 21 macros, core 397.44 x 196.56 um and die 401.76 x 200.88 um at 53.98% starting utilization, run syn-02); after the freeze an RTL change needs a reason from a report, a review or a failing test, written in its commit. The first full pass (route-01) took place-03 of commit f175a31, from before the last RTL changes, through the clock tree, hold repair and global route, and was stopped in detailed routing after its first iteration left 38,100 violations, so there is no routed database, GDS or hand-off view yet. route-02 took the frozen RTL (place-04) through the clock tree and global route. Both clock trees miss the specification's insertion delay and skew in the core and fh domains. Every check that the full sign-off run fails or cannot run yet is listed in `signoff/pending` with its figure; on route-01's netlist the size, structure, equiv, crossings, macros and gatesim checks pass.

| target | specification | measured | run, commit |
|---|---|---|---|
| checked REs per microsecond, bench workload | 1,467 or more | 1,474.4 | bench `workload`, 4602950 |
| lane-to-lane skew absorbed with no error counted | 10.9 ns | 11.0 ns each way, every RE checked | bench `skew`, 4602950 |
| core_clk setup at SS with 5% OCV and 25 ps uncertainty | 1,228.8 MHz (813.8 ps) | frozen RTL: WNS -30.4 ps placed with ideal clocks, +5.2 ps after the tree and repair, -7.9 ps (one endpoint) after global route and repair, with estimated parasitics; not routed | place-04, 3ae6c75; route-02, 36f1d5a |
| hold at SS and FF, 8 ps uncertainty | no violation | frozen RTL: +5.8 ps after the tree and hold repair (8,322 hold buffers, nine in ten on scan shift paths), +4.6 ps after global route and repair, with estimated parasitics | route-02, 36f1d5a |
| fh_clk, lane0_clk and lane1_clk, scan_clk | 390.625, 368.64 and 100 MHz | setup met with over 690 ps to spare after the tree | route-01 (4_1) |
| port budgets (tap 1,220 ps from the pin; ingress and results 1,020/1,280 ps and capture 440 ps from the mean arrival) | as specified | written in the SDC; `signoff --early` passes sdc, constrained and exceptions | CI on every landing |
| clock skew and insertion per domain | 80 ps, 350 ps | core_clk 165 ps and 590 ps, fh_clk 87 ps and 409 ps, lane clocks 33 ps and 273 ps at most, scan_clk 263 ps and 680 ps (slow corner, placement estimate) | route-02 (4_1), `make check-clocks` |
| Gray pointer buses: bit-to-bit skew, every bit | under 120 ps, under 700 ps | worst bus skew 114.6 ps, slowest bit 242.7 ps (placement estimate) | route-02 (4_1), `make check-gray` |
| SLVT share of cells | 32% at most | 26.4% of placed standard cells | route-02 (4_1), `make check-slvt` |
| outline 2:1, west and east short | 2:1 | die 401.76 x 200.88 um | syn-02, c8c81ce |
| starting utilization | 54% | 53.98% after the scan swap and taps | syn-02, c8c81ce; CI on every landing |
| routing layers | M1 to M7 signals, M8 and M9 power | global route on M2 to M7 with no overflow; detailed route stopped after its first iteration (38,100 violations) | route-01, route-02 |
| static IR drop per rail | 3% | not analysed yet | |
| planned size | about 50,000 placed instances | 115,472 cells synthesized; 134,334 placed after the tree and hold repair (taps excluded), with two antenna lanes, the fewest the design builds | syn-02, c8c81ce; route-02 |
| bench coverage | 90% of lines and branches | 99.5% of lines, 98.6% of branches | CI, 4602950 |
| four-state reset simulation, scan shift through all 32 chains | no control output unknown; every chain shifts | pass on the synthesized netlist of the frozen RTL; pass on route-01's global-route database, after the clock tree and hold buffers | `make reset-sim`, syn-02; `make scan-sim`, route-01 |

Closed: the specification, interface note and design review table, the reference model, the full RTL at two and three lanes, the twelve bench runs with coverage and mutants in CI (28 of 30 and 20 of 20 mutants), four bench runs at both lane counts, the constraints of both modes and their crossing list, the floorplan, placed timing (place-03 and place-04), and the project's own clock, Gray, SLVT, reset and scan checks, of which the clock check reports the misses above. Open: the clock tree as planned (trunk and H-tree with the muxes at their pins, see cts-02), a detailed route that converges (fewer supply stacks through M3 to M7, see route-01), routed timing and the ECO stage, the GDS and hand-off views, the full sign-off run in both modes, and a routed run of the frozen RTL.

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
| `doc/` | specification, interface note and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Build and test

Sign-off is the installed `signoff` command; only its SIGNOFF PASS counts as signed off. The project needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, Tcl with tcllib, and `signoff`.

| command | what it does |
|---|---|
| `make test` | the CI test: model checks, the bench, coverage, mutants and lock through `signoff`, four runs at both lane counts, the flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each saving a database under `build/flow/`; a stage reruns when the content of its inputs changes |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of each mode |
| `make own-checks`, `make sims` | the project's own clock, Gray-bus and SLVT checks on a database, and the four-state reset and scan shift simulations |
| `make stage-report STAGE=...`, `make congestion-map STAGE=...` | timing, size, DEF, layout picture and congestion map of one stage, for the run records |
| `make signoff` | everything from a clean checkout to GDS and the views, then `signoff`, the own checks, the simulations and the lane check |

`build/` is a scratch folder; nothing in it is committed.
