# Bosun-BWV

Bosun-BWV is the beamforming-weight verifier of a fronthaul test ASIC. It takes the O-RAN fronthaul (eCPRI over 25GbE) that drives 16 antenna paths of a 64T64R radio, recomputes every antenna RE from the layer data and the beamforming weights, and compares the result with the radio's own frequency-domain taps, which arrive on two 64b/66b lanes. Squared errors are summed per beam and slot and sent to the host as result packets. The block is written in SystemVerilog and taken to layout in ASAP7 at 1,228.8 MHz with OpenROAD-flow-scripts and the project's own Tcl stages.

![Placed layout](runs/place-01.png)

The picture is the placed block of run place-01: 16 grid macros in the west and east banks, the weight and accumulator macros on the north and south edges of the centre, and the logic between them.

## Status

The design is **not signed off**. The RTL, testbench, reference model and constraints are complete; the flow reaches placement. Clock trees, routing, GDS and the full sign-off run are open.

| target | specification | measured | run, commit |
|---|---|---|---|
| checked REs per microsecond (bench workload) | at least 1,467 | see table below | |

The table is filled in below from the runs that made each figure.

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
