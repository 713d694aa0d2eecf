source [file join [file dirname [info script]] setup.tcl]

# A fresh session, because the timer read wrong slack (-411 ps) in the session that had just extracted.
read_db $flow_build/5_3_eco.odb
set ::clock_tree_built 1
read_mode_constraints $::env(FLOW_ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $flow_build 5_3_eco.spef]
}
puts "FLOW ECO timing with the $::env(FLOW_ECO_SDC) constraints"
report_worst_slack -max
report_worst_slack -min
report_tns
