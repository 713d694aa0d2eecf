kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.813802
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fh_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "lane0_clk"
modes = ["func"]
period_ns = 2.71267
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "lane1_clk"
modes = ["func"]
period_ns = 2.71267
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "tap*"
modes = ["func"]
input_ns = [1.22, 1.22]
against = "pin"

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [1.02, 1.02]
output_ns = [1.28, 1.28]
against = "mean"

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [1.02, 1.02]
output_ns = [1.28, 1.28]
against = "mean"

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.44, 0.44]
output_ns = [0.44, 0.44]
against = "mean"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.8
macro_mw.fakeram_256x64 = 1.1

[[goal]]
figure = "bench_checked_res_per_us"
min = 1467

[[goal]]
figure = "die_area_um2"
max = 80706
