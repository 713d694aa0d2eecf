source [file join [file dirname [info script]] setup.tcl]
set reports [file join $flow_build reports]

# OVERFLOW GATE
# Detailed routing starts only from a global route without overflow. The routed database and its guides
# come from the shift hold session, so that session's report is the one read. The session leaves the
# report empty when nothing overflows, so a missing report fails too.
set congestion [file join $reports congestion_5_1_shift.rpt]
if {![file exists $congestion]} {
    error "FLOW $congestion is missing, so the overflow of the routed global route is unknown"
}
if {[file size $congestion] > 0} {
    error "FLOW global route overflows: see $congestion"
}
puts "FLOW global route without overflow ($congestion is empty)"

read_db $flow_build/5_1_global_route.odb
read_guides [file join $flow_build route.guide]
# The routing layers (M2 to M7, clocks from M4) come from the platform's global route settings.
source [file join [file dirname [info script]] route_layers.tcl]

# ROUTE
# The router keeps the rule checker of every tile in a batch of up to 1,024 tiles until the batch ends,
# so its memory follows the fixed shapes per tile and hardly its thread count. Iterations stop at 12,
# and violations that remain by then are listed.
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

# EXTRACTION
# Extraction drops the router's patches from the database, so it follows the write. The ECO stage reads
# this SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $flow_build 5_2_detail_route.spef]
