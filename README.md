# Bosun-BWV

Bosun-BWV is the beamforming-weight verifier of a fronthaul test ASIC. It takes the O-RAN fronthaul (eCPRI over 25GbE) that drives 16 antenna paths of a 64T64R radio, recomputes every antenna RE from the layer data and the beamforming weights, and compares the result with the radio's own frequency-domain taps, which arrive on two 64b/66b lanes. Squared errors are summed per beam and slot and sent to the host as result packets. The block is written in SystemVerilog and taken to layout in ASAP7 at 1,228.8 MHz with OpenROAD-flow-scripts and the project's own Tcl stages.

![Routed layout](runs/route-03.png)

Run route-03, the frozen RTL routed from a clean checkout: the 16 grid macros (black) in the west and east banks, the weight and accumulator macros on the north and south edges of the centre, and the standard cells coloured by unit (lanes red, grid layers blue in the channels, weight stores teal, sequencer green, tap receivers light green, ingress purple, result brown).

## Status

The design is **not signed off**. `make signoff` from a clean checkout of commit 6bf168b (run route-03) reached the routed database, the GDS and the hand-off views, and a complete sign-off run in both modes. Setup and hold are met in functional mode at SS and FF with extracted parasitics, and routing, DRC, LVS, the grid, IR drop, power, equivalence, crossings and the gate-level bench pass. The misses are listed in `signoff/pending` with their figures: shift-mode hold on cross-domain inputs, slew at the lane clock muxes and on the scan-enable tree, six clock pins a little over the slew limit, core_clk and scan_clk insertion and skew, and the `rtl` check (see below). The shift mode's port budgets, which that run also failed, are fixed in the constraints since.

The RTL was frozen at commit c8c81ce (115,472 synthesized cells, 39,868 um2 with the 21 macros, core 397.44 x 196.56 um and die 401.76 x 200.88 um at 53.98% starting utilization, run syn-02). After the freeze an RTL change needs a reason from a report, a review or a failing test, written in its commit. One such change followed route-03: sign-off's `rtl` check found no partner for registers that synthesis had merged with an equal register, so commit e665bcb drops those registers (115,425 cells, 53.97%). It passes that check on its own synthesis and has not been routed yet.

| target | specification | measured | run, commit |
|---|---|---|---|
| checked REs per microsecond, bench workload | 1,467 or more | 1,474.4 | bench `workload`, route-03 sign-off, 6bf168b |
| lane-to-lane skew absorbed with no error counted | 10.9 ns | 11.0 ns each way, every RE checked | bench `skew`, 4602950 |
| core_clk setup at SS with 5% OCV and 25 ps uncertainty | 1,228.8 MHz (813.8 ps) | +9.1 ps, extracted parasitics | route-03, 6bf168b |
| hold at SS and FF, 8 ps uncertainty | no violation | functional mode met at SS, TT and FF; shift mode -123.4 ps at SS (208 endpoints), -83.7 ps at FF | route-03, 6bf168b |
| fh_clk, lane0_clk and lane1_clk, scan_clk | 390.625, 368.64 and 100 MHz | setup met | route-03, 6bf168b |
| port budgets (tap 1,220 ps from the pin; ingress and results 1,020/1,280 ps and capture 440 ps from the mean arrival) | as specified | functional mode passes sign-off's sdc check; the shift mode's tester budgets failed there and are fixed in the constraints since | route-03, 6bf168b |
| clock skew and insertion per domain | 80 ps, 350 ps | core_clk 96.1 ps and 500.4 ps at SS (67.6 ps and 304.6 ps at FF); fh_clk 37.5 ps and 323.1 ps; lane clocks 30.2 ps and 260.6 ps at most; scan_clk 217.9 ps and 576.2 ps (extracted) | route-03, `make check-clocks` |
| Gray pointer buses: bit-to-bit skew, every bit | under 120 ps, under 700 ps | worst bus skew 117.9 ps, slowest bit 245.1 ps (extracted) | route-03, `make check-gray` |
| SLVT share of cells | 32% at most | 26.40% of placed standard cells | route-03, `make check-slvt` |
| outline 2:1, west and east short | 2:1 | die 401.76 x 200.88 um | syn-02, c8c81ce |
| starting utilization | 54% | 53.98% after the scan swap and taps (53.97% at e665bcb) | syn-02; CI on every landing |
| routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, 0 router violations, 0 opens and shorts | route-03, 6bf168b |
| static IR drop per rail | 3% | 2.51% on VDD and 2.58% on VSS at 162.8 mW | route-03 sign-off, 6bf168b |
| planned size | about 50,000 placed instances | 115,451 cells synthesized; 134,624 placed after the tree and hold repair (taps excluded), with two antenna lanes, the fewest the design builds | route-03, 6bf168b |
| bench coverage | 90% of lines and branches | 99.5% of lines, 98.6% of branches | route-03 sign-off; CI |
| four-state reset simulation, scan shift through all 32 chains | no control output unknown; every chain shifts | reset: pass on the synthesized netlist; scan: all 32 chains shift on the routed database | `make reset-sim`, `make scan-sim`, route-03 |

Closed: the specification, interface note and design review table, the reference model, the full RTL at two and three lanes, the twelve bench runs with coverage and mutants in CI (28 of 30 and 20 of 20 mutants), four bench runs at both lane counts, the constraints of both modes and their crossing list, the floorplan, placed timing (place-03 and place-04), a routed run from a clean checkout to GDS and the views (route-03), and the project's own clock, Gray, SLVT, reset and scan checks. Open: the clock tree within 350 ps and 80 ps for core_clk and scan_clk (the planned H-tree of cts-03 did no better than the stock tree), hold repair in shift mode, the slew misses, and a routed run of the RTL of commit e665bcb.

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
