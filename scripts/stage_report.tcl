# Timing, size and the DEF of one flow database for its run record.
source [file join $::env(BWV_ROOT) flow setup.tcl]

set database $::env(FLOW_DATABASE)
set parasitics $::env(FLOW_PARASITICS)
set out $::env(FLOW_REPORT)
file mkdir $out
read_db $database
set block [ord::get_db_block]

# CONSTRAINTS
# A database with a clock tree is timed with propagated clocks and the SDC read after the tree.
set has_tree 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        set has_tree 1
        break
    }
}
set ::clock_tree_built $has_tree
read_mode_constraints func
if {$has_tree} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
}

# PARASITICS
switch -glob $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        source [file join $::env(BWV_ROOT) flow route_layers.tcl]
        global_route -congestion_iterations 50 -allow_congestion
        estimate_parasitics -global_routing
    }
    *.spef {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $parasitics
        }
    }
    default {
        error "REPORT unknown parasitics $parasitics"
    }
}
puts "REPORT database $database, clock tree $has_tree, parasitics $parasitics"

# TIMING
# Worst slack over both corners, then the worst endpoint of each clock at each corner.
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end > $out/worst_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end > $out/worst_hold_$corner.txt
}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $out/worst_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $out/worst_hold_paths.txt
if {$has_tree} {
    report_clock_skew -setup > $out/clock_skew.txt
}

# SIZE
set placed 0
set area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr placed
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts "REPORT placed cells $placed (core cells only: no macro, tap, fill or decap), area [format %.0f $area] um2,\
    SLVT [format %.1f [expr {100.0 * $slvt / $placed}]]%"
report_design_area

write_def $out/layout.def
puts "REPORT written to $out"
