source [file join [file dirname [info script]] setup.tcl]

read_db $flow_build/5_1_route_func.odb
set ::clock_tree_built 1
read_mode_constraints shift_flow
set_propagated_clock [all_clocks]
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
source [file join [file dirname [info script]] route_layers.tcl]
set reports [file join $flow_build reports]
file mkdir $reports

# PARASITICS
# The functional session wrote its global route estimate for each corner. Nets that the repair below
# splits lose their annotation and are timed without wire, which shortens them, so the hold repair
# errs towards more delay.
read_guides [file join $flow_build route.guide]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $flow_build 5_1_route_func_$corner.spef]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# SHIFT HOLD
# Every stage before this one after the shift balance repaired functional mode only, and the global
# route moved the crossings between domains, which have a hold check only in shift mode.

# The router writes a congestion report only when it overflows. The old report is removed first and an
# empty one is left after a clean route, so that detailed routing can tell a clean route from a missing one.
set congestion [file join $reports congestion_5_1_shift.rpt]
file delete $congestion
global_route -start_incremental
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
if {![file exists $congestion]} {
    close [open $congestion w]
}
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

global_connect
write_guides [file join $flow_build route.guide]
write_stage 5_1_global_route
