source [file join [file dirname [info script]] setup.tcl]

read_db $flow_build/5_1_global_route.odb
read_guides [file join $flow_build route.guide]
# The routing layers (M2 to M7, clocks from M4) come from the platform's global route settings.
source $::env(FASTROUTE_TCL)
set reports [file join $flow_build reports]

# Detailed routing starts only from a global route without overflow.
set congestion [file join $reports congestion_5_1_repair.rpt]
if {[file exists $congestion] && [file size $congestion] > 0} {
    error "FLOW global route overflows: see $congestion"
}

# ROUTE
# With ten threads the router grew past 45 GB on this block and was stopped by the machine, so it runs
# with six. Iterations stop at 12: violations that remain by then are listed, not routed on.
detailed_route \
    -output_drc [file join $reports 5_2_route_drc.rpt] \
    -droute_end_iter 12 \
    -drc_report_iter_step 4 \
    -verbose 1

check_antennas -report_file [file join $reports antenna_5_2.rpt]
if {![design_is_routed]} {
    error "FLOW unrouted nets remain"
}

write_stage 5_2_detail_route
