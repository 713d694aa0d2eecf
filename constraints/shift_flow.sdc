# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# MODE
# Shift mode as in the shift constraints, but the flow leaves scan_en free. Held at 1, it stops OpenSTA's
# clock edge at every clock gate, so the gated registers would get no shift arrival and no hold repair.
# Sign-off reads the shift constraints, in which scan_en is held.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports {core_clk fh_clk lane0_clk lane1_clk}]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# RESETS
set_input_delay 0 -clock scan_clk [get_ports {core_rst_n fh_rst_n lane0_rst_n lane1_rst_n}]

# SCAN PORTS
set scan_reference [at_mean_arrival scan_clk]
set_input_delay 2000 {*}$scan_reference [get_ports {scan_in[*]}]
set_output_delay 2000 {*}$scan_reference [get_ports {scan_out[*]}]
# The tester changes scan_en between shift and capture with the same budget as the scan inputs.
set_input_delay 2000 {*}$scan_reference [get_ports scan_en]

# FUNCTIONAL PORTS
set functional_inputs [get_ports {
    ing_tdata[*] ing_tkeep[*] ing_tlast ing_tuser ing_tvalid res_tready
    tap0_word[*] tap0_valid tap1_word[*] tap1_valid cap_in[*]
}]
set functional_outputs [get_ports {ing_tready res_tdata[*] res_tkeep[*] res_tlast res_tvalid cap_out[*]}]
set_input_delay 2000 {*}$scan_reference $functional_inputs
set_output_delay 2000 {*}$scan_reference $functional_outputs

# GRAY POINTERS
# The functional constraints hold each pointer bit under 340 ps. Here every bit runs on scan_clk and
# needs hold padding where the domains' trees differ, so the same bound keeps that padding from
# spreading a bus.
set gray_bits [get_pins {
    u_ingress_fifo/u_read/u_write_gray_sync/stage*/D
    u_ingress_fifo/u_write/u_read_gray_sync/stage*/D
    u_result/u_fifo/u_read/u_write_gray_sync/stage*/D
    u_result/u_fifo/u_write/u_read_gray_sync/stage*/D
    u_tap0/u_elastic_write/u_read_gray_sync/stage*/D
    u_tap1/u_elastic_write/u_read_gray_sync/stage*/D
    u_seq/u_deskew/u_elastic_read0/u_write_gray_sync/stage*/D
    u_seq/u_deskew/u_elastic_read1/u_write_gray_sync/stage*/D
}]
set gray_registers [get_cells {
    u_ingress_fifo/u_write/write_gray*
    u_ingress_fifo/u_read/read_gray*
    u_result/u_fifo/u_write/write_gray*
    u_result/u_fifo/u_read/read_gray*
    u_tap0/u_elastic_write/write_gray*
    u_tap1/u_elastic_write/write_gray*
    u_seq/u_deskew/u_elastic_read0/read_gray*
    u_seq/u_deskew/u_elastic_read1/read_gray*
}]
# Pointer bits, upper end of the functional window.
set_max_delay 340 -ignore_clock_latency -from $gray_registers -to $gray_bits
