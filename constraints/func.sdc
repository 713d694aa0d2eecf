# CLOCKS
create_clock -name core_clk -period 813.802 [get_ports core_clk]
create_clock -name fh_clk -period 2560 [get_ports fh_clk]
create_clock -name lane0_clk -period 2712.67 [get_ports lane0_clk]
create_clock -name lane1_clk -period 2712.67 [get_ports lane1_clk]

# MODE
# Functional mode: every clock mux passes its domain clock.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# RESETS
# Each reset counts from its own domain's clock. The bound in the common constraints replaces the budget.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fh_clk [get_ports fh_rst_n]
set_input_delay 0 -clock lane0_clk [get_ports lane0_rst_n]
set_input_delay 0 -clock lane1_clk [get_ports lane1_rst_n]

# FRONTHAUL PORTS
set fh_reference [at_mean_arrival fh_clk]
set_input_delay 1020 {*}$fh_reference [get_ports {ing_tdata[*] ing_tkeep[*] ing_tlast ing_tuser ing_tvalid res_tready}]
set_output_delay 1280 {*}$fh_reference [get_ports {ing_tready res_tdata[*] res_tkeep[*] res_tlast res_tvalid}]

# TAP LANES
# The PHY forwards each recovered clock with its words, so the budget counts from the clock pin.
set_input_delay 1220 -clock lane0_clk [get_ports {tap0_word[*] tap0_valid}]
set_input_delay 1220 -clock lane1_clk [get_ports {tap1_word[*] tap1_valid}]

# CAPTURE BUS
set core_reference [at_mean_arrival core_clk]
set_input_delay 440 {*}$core_reference [get_ports {cap_in[*]}]
set_output_delay 440 {*}$core_reference [get_ports {cap_out[*]}]

# SCAN PORTS
# The tester holds scan_clk low in functional mode.
set_case_analysis 0 [get_ports scan_clk]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay 0 -clock core_clk $scan_inputs
set_output_delay 0 -clock core_clk $scan_outputs
# The tester holds the scan ports still in functional mode, so they carry a bound instead of a budget.
# The bound keeps the shift paths timed, so the flow repairs their hold.
set_max_delay 600 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# The scan enable runs from the south edge to every scan flop and clock gate, up to 400 um away. It gets
# the longest bound that the specification allows any path, which is still far inside the 10 ns scan
# clock that it serves.
set_max_delay 700 -ignore_clock_latency -from [get_ports scan_en]
# A static input has no hold relation to any clock.
set_false_path -hold -from $scan_inputs
# Nothing samples the scan outputs in functional mode, so they only need an upper bound.
set_max_delay 600 -ignore_clock_latency -to $scan_outputs
# Nothing samples the scan outputs in functional mode.
set_false_path -hold -to $scan_outputs

# CLOCK DOMAIN CROSSINGS
# These match the RTL's FIFO halves and bwv_sync instances by name and change with them. A bound on a
# synchronizer counts only paths launched by the source clock, which end at its first stage.
# Every bound stays under the specification's 700 ps, with 100 ps left for routing detours.

# Gray pointers of the four asynchronous FIFOs. One bit changes per write or read, so the pointer is
# coherent once the bits arrive within the specification's 120 ps of each other.
set from_fh [get_pins {u_ingress_fifo/u_read/u_write_gray_sync/*/D}]
set from_core [get_pins {
    u_ingress_fifo/u_write/u_read_gray_sync/*/D
    u_result/u_fifo/u_read/u_write_gray_sync/*/D
    u_tap0/u_elastic_write/u_read_gray_sync/*/D
    u_tap1/u_elastic_write/u_read_gray_sync/*/D
}]
set from_result [get_pins {u_result/u_fifo/u_write/u_read_gray_sync/*/D}]
set from_lane0 [get_pins {u_seq/u_deskew/u_elastic_read0/u_write_gray_sync/*/D}]
set from_lane1 [get_pins {u_seq/u_deskew/u_elastic_read1/u_write_gray_sync/*/D}]
# Each pointer bit gets a window instead of the 600 ps bound, so that later repair cannot spread a bus.
# The shift hold repair pads some bits and not others, and route-04 read 116 ps between two bits of
# one bus. The floor binds at the fast corner, and on route-04 these paths took at least 2.16 times as
# long at the slow corner. Every bit then arrives between 216 ps and the bound less the setup time
# (about 315 ps) there, so a bus spreads under 100 ps. The floor replaces the hold waiver of the other
# crossings, since the clocks are asynchronous and the check counts only the path delay.
foreach {launch bits} [list fh_clk $from_fh core_clk $from_core fh_clk $from_result lane0_clk $from_lane0 lane1_clk $from_lane1] {
    # Pointer bits, upper end of the window.
    set_max_delay 340 -ignore_clock_latency -from [get_clocks $launch] -to $bits
    # Pointer bits, lower end of the window.
    set_min_delay 100 -ignore_clock_latency -from [get_clocks $launch] -to $bits
}

# FIFO rows read by the other domain. A row is read only after its write pointer has passed the
# synchronizer, so it has been stable for two read clocks.
set core_read_rows [get_cells {
    u_ingress_fifo/u_write/g_row*
    u_tap0/u_elastic_write/g_row*
    u_tap1/u_elastic_write/g_row*
}]
set fh_read_rows [get_cells {u_result/u_fifo/u_write/g_row*}]
# Ingress and elastic buffer rows read by the core.
set_max_delay 600 -ignore_clock_latency -from $core_read_rows -to [get_clocks core_clk]
# The row is stable when the core reads it, so there is no hold relation.
set_false_path -hold -from $core_read_rows -to [get_clocks core_clk]
# Result rows read by the fh side.
set_max_delay 600 -ignore_clock_latency -from $fh_read_rows -to [get_clocks fh_clk]
# The row is stable when the fh side reads it, so there is no hold relation.
set_false_path -hold -from $fh_read_rows -to [get_clocks fh_clk]

# Synchronizer inputs: the flush handshakes of each FIFO half and the lane lock status.
set handshake_from_fh [get_pins {
    u_ingress_fifo/u_read/u_write_request_sync/*/D
    u_ingress_fifo/u_read/u_write_acknowledge_sync/*/D
    u_ingress_fifo/u_read/u_write_in_reset_sync/*/D
    u_result/u_fifo/u_write/u_read_request_sync/*/D
    u_result/u_fifo/u_write/u_read_acknowledge_sync/*/D
    u_result/u_fifo/u_write/u_read_in_reset_sync/*/D
}]
set handshake_from_core [get_pins {
    u_ingress_fifo/u_write/u_read_request_sync/*/D
    u_ingress_fifo/u_write/u_read_acknowledge_sync/*/D
    u_ingress_fifo/u_write/u_read_in_reset_sync/*/D
    u_result/u_fifo/u_read/u_write_request_sync/*/D
    u_result/u_fifo/u_read/u_write_acknowledge_sync/*/D
    u_result/u_fifo/u_read/u_write_in_reset_sync/*/D
    u_tap0/u_elastic_write/u_read_request_sync/*/D
    u_tap0/u_elastic_write/u_read_acknowledge_sync/*/D
    u_tap0/u_elastic_write/u_read_in_reset_sync/*/D
    u_tap1/u_elastic_write/u_read_request_sync/*/D
    u_tap1/u_elastic_write/u_read_acknowledge_sync/*/D
    u_tap1/u_elastic_write/u_read_in_reset_sync/*/D
}]
set handshake_from_lane0 [get_pins {
    u_seq/u_deskew/u_elastic_read0/u_write_request_sync/*/D
    u_seq/u_deskew/u_elastic_read0/u_write_acknowledge_sync/*/D
    u_seq/u_deskew/u_elastic_read0/u_write_in_reset_sync/*/D
    u_lane0_locked_sync/*/D
}]
set handshake_from_lane1 [get_pins {
    u_seq/u_deskew/u_elastic_read1/u_write_request_sync/*/D
    u_seq/u_deskew/u_elastic_read1/u_write_acknowledge_sync/*/D
    u_seq/u_deskew/u_elastic_read1/u_write_in_reset_sync/*/D
    u_lane1_locked_sync/*/D
}]
# Single-bit levels from the fh side, held until the other side answers.
set_max_delay 600 -ignore_clock_latency -from [get_clocks fh_clk] -to $handshake_from_fh
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks fh_clk] -to $handshake_from_fh
# Single-bit levels from the core, held until the other side answers.
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $handshake_from_core
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $handshake_from_core
# Single-bit levels and lock status from tap lane 0.
set_max_delay 600 -ignore_clock_latency -from [get_clocks lane0_clk] -to $handshake_from_lane0
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks lane0_clk] -to $handshake_from_lane0
# Single-bit levels and lock status from tap lane 1.
set_max_delay 600 -ignore_clock_latency -from [get_clocks lane1_clk] -to $handshake_from_lane1
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks lane1_clk] -to $handshake_from_lane1

# Lane settings: one level a lane from the core register file, through a two-flop synchronizer.
set lane_settings [get_pins {u_lane0_control_sync/*/D u_lane1_control_sync/*/D}]
# A single bit crosses, so the synchronizer makes it safe and the bound only limits its delay.
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_settings
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $lane_settings
