include = "signoff/bwv.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/orfs/results/asap7/bwv/base/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap and chain stitch run after synthesis, in the flow's own stages"

# Every port is driven and loaded as the SDC states, in both modes.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Shift mode has no port budget in the specification; the tester's is 20% of the scan period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 2.0]
output_ns = [2.0, 2.0]
