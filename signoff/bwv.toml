include = "signoff/bwv.limits.toml"
design = "design.json"
patience = 4

# An earlier stage's database can stand in while working: -D layout=build/flow/4_1_cts.
[vars]
layout = "build/flow/6_final"

[files]
synth = "build/flow/orfs/results/asap7/bwv/base/1_2_yosys.v"
odb = "$layout.odb"
gds = "$layout.gds"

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

# Runs that cut a register read and the RE counts with a core reset, beside the twelve of the bench.
[[extra_bench]]
top = "bwv_reset_cut_tb"
files = [
    "tb/bwv_bench_pkg.sv",
    "tb/bwv_bench_reference_pkg.sv",
    "tb/bwv_bench_stimulus_pkg.sv",
    "tb/bwv_bench_tests_pkg.sv",
    "tb/bwv_bench_ports.sv",
    "tests/bench/bwv_reset_cut_pkg.sv",
    "tests/bench/bwv_reset_cut_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=read_cut", "+test=count_cut"]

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

# CLOCK-DOMAIN CROSSINGS
# In functional mode every chain end reaches its scan_out port from its own domain. The tester reads
# scan_out only in shift mode, where every flop runs on scan_clk.
[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out"]
reason = "scan chain ends, read only in shift mode"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fh_rst_n"]
to = ["u_fh_rst_sync.stage"]
reason = "asynchronous assertion, release through the fh reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane0_rst_n"]
to = ["u_lane0_rst_sync.stage"]
reason = "asynchronous assertion, release through the lane 0 reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane1_rst_n"]
to = ["u_lane1_rst_sync.stage"]
reason = "asynchronous assertion, release through the lane 1 reset synchronizer"

# Each FIFO side holds its in-reset level high while it is in reset; the other side synchronizes it
# and flushes its pointer.
[[crossing]]
scheme = "reset"
from = [
    "u_ingress_fifo.u_read.read_in_reset",
    "u_ingress_fifo.u_write.write_in_reset",
    "u_result.u_fifo.u_read.read_in_reset",
    "u_result.u_fifo.u_write.write_in_reset",
    "u_seq.u_deskew.u_elastic_read0.read_in_reset",
    "u_seq.u_deskew.u_elastic_read1.read_in_reset",
    "u_tap0.u_elastic_write.write_in_reset",
    "u_tap1.u_elastic_write.write_in_reset",
]
reason = "in-reset level of each FIFO side, synchronized by the other side"

# Gray pointers, the four-phase flush request and acknowledge of each FIFO side, the lane lock status
# and the lane control level, each through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = [
    "u_config.lane_control",
    "u_ingress_fifo.u_read.read_acknowledge",
    "u_ingress_fifo.u_read.read_gray",
    "u_ingress_fifo.u_read.read_request",
    "u_ingress_fifo.u_write.write_acknowledge",
    "u_ingress_fifo.u_write.write_gray",
    "u_ingress_fifo.u_write.write_request",
    "u_result.u_fifo.u_read.read_acknowledge",
    "u_result.u_fifo.u_read.read_gray",
    "u_result.u_fifo.u_read.read_request",
    "u_result.u_fifo.u_write.write_acknowledge",
    "u_result.u_fifo.u_write.write_gray",
    "u_result.u_fifo.u_write.write_request",
    "u_seq.u_deskew.u_elastic_read0.read_acknowledge",
    "u_seq.u_deskew.u_elastic_read0.read_gray",
    "u_seq.u_deskew.u_elastic_read0.read_request",
    "u_seq.u_deskew.u_elastic_read1.read_acknowledge",
    "u_seq.u_deskew.u_elastic_read1.read_gray",
    "u_seq.u_deskew.u_elastic_read1.read_request",
    "u_tap0.u_elastic_write.write_acknowledge",
    "u_tap0.u_elastic_write.write_gray",
    "u_tap0.u_elastic_write.write_request",
    "u_tap0.u_lock.locked",
    "u_tap1.u_elastic_write.write_acknowledge",
    "u_tap1.u_elastic_write.write_gray",
    "u_tap1.u_elastic_write.write_request",
    "u_tap1.u_lock.locked",
]
reason = "Gray pointers change one bit per step; request, acknowledge, lock and control are levels held until answered"

# A FIFO row is read only after the write pointer that covers it has passed the read side's synchronizer.
[[crossing]]
scheme = "qualified"
from = [
    "u_ingress_fifo.u_write.g_row[*].row_data",
    "u_result.u_fifo.u_write.g_row[*].row_data",
    "u_tap0.u_elastic_write.g_row[*].row_data",
    "u_tap1.u_elastic_write.g_row[*].row_data",
]
reason = "FIFO rows, read after the synchronized write pointer has passed them"
