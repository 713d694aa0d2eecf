source $::env(PLATFORM_TCL)
set scratch $::env(FLOW_ECO_SCRATCH)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def [file join $scratch eco_held.def]
source [file join [file dirname [info script]] route_layers.tcl]

# ROUTE
# Only the pending nets are regular nets here, so global route plans them around the held wiring
# and the detailed router computes pin access for their cells alone.
global_route -allow_congestion -congestion_report_file [file join $scratch congestion.rpt]
detailed_route \
    -output_drc [file join $scratch eco_route_drc.rpt] \
    -droute_end_iter 16 \
    -verbose 1

write_def [file join $scratch eco_routed.def]
