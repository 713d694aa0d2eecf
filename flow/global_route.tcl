source [file join [file dirname [info script]] setup.tcl]

read_db $flow_build/4_3_shift_balance.odb
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
source [file join [file dirname [info script]] route_layers.tcl]
set reports [file join $flow_build reports]
file mkdir $reports

# SCAN CLOCK CROSSING
# The shift balance builds the scan_clk crossing to the lane muxes as plain nets. They are marked as clock
# here, so that the router keeps them on M4 and above with the tree.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match */scan_clk_cross_* [$inst getName]]} {
        [[$inst findITerm Y] getNet] setSigType CLOCK
    }
}
[[[$block findInst clkbuf_root_scan] findITerm Y] getNet] setSigType CLOCK

# ROUTE
pin_access
global_route -congestion_iterations 100 -allow_congestion \
    -congestion_report_file [file join $reports congestion_5_1.rpt]
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Repair on the routed estimate, then reroute only the nets that repair and legalization touched.
# Routed, the scan enable tree and some store gates came out up to 404 ps against the 320 ps slew limit
# where this estimate had passed them, so slew and capacitance are repaired with a margin.
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_5_1_repair.rpt]
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this reports and repairs nothing today.
check_antennas -report_file [file join $reports antenna_5_1.rpt]

estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Repair adds cells, whose supply pins are tied here.
global_connect

# HAND-OVER TO THE SHIFT REPAIR
# A new session cannot estimate parasitics from saved guides (GRT-0008), and one session cannot change
# mode and repair again (RSZ-1008). The shift repair therefore reads this estimate as SPEF, per corner.
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing -spef_file [file join $flow_build 5_1_route_func.spef]
write_guides [file join $flow_build route.guide]
write_stage 5_1_route_func
