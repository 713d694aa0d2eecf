# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# MODE
# Shift mode: every clock mux passes scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The muxes shut out the functional clocks while shifting, so those ports are held low for timing.
set_case_analysis 0 [get_ports {core_clk fh_clk lane0_clk lane1_clk}]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# RESETS
# The bound in the common constraints replaces the budget.
set_input_delay 0 -clock scan_clk [get_ports {core_rst_n fh_rst_n lane0_rst_n lane1_rst_n}]

# SCAN PORTS
# The tester's budgets count from the mean arrival of scan_clk at the registers, as in functional mode.
set scan_reference [at_mean_arrival scan_clk]
set_input_delay 2000 {*}$scan_reference [get_ports {scan_in[*]}]
set_output_delay 2000 {*}$scan_reference [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester drives and strobes the functional ports on scan_clk while shifting.
set functional_inputs [get_ports {
    ing_tdata[*] ing_tkeep[*] ing_tlast ing_tuser ing_tvalid res_tready
    tap0_word[*] tap0_valid tap1_word[*] tap1_valid cap_in[*]
}]
set functional_outputs [get_ports {ing_tready res_tdata[*] res_tkeep[*] res_tlast res_tvalid cap_out[*]}]
set_input_delay 2000 {*}$scan_reference $functional_inputs
set_output_delay 2000 {*}$scan_reference $functional_outputs
