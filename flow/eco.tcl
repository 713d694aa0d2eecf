source [file join [file dirname [info script]] setup.tcl]

read_db $flow_build/5_2_detail_route.odb
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
source [file join [file dirname [info script]] route_layers.tcl]
set block [ord::get_db_block]
set reports [file join $flow_build reports]

# PARASITICS
# The routing stage extracted after it saved, since extraction drops the router's patches.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $flow_build 5_2_detail_route.spef]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Only new and resized cells may move, so the rest of the routing stays as it is.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 2

set changed {}
set changed_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        dict set changed_names $name 1
    }
}
puts "FLOW ECO changed or added [llength $changed] cells"
if {![llength $changed]} {
    global_route -end_incremental
}

if {[llength $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect

    # Every net on a changed cell loses its wires and is routed again.
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file [file join $reports congestion_5_3.rpt]
    detailed_route \
        -output_drc [file join $reports 5_3_eco_drc.rpt] \
        -droute_end_iter 64 \
        -verbose 1
}
write_stage 5_3_eco

if {[llength $changed]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef [file join $flow_build 5_3_eco.spef]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner [file join $flow_build 5_3_eco.spef]
    }
}
report_worst_slack -max
report_worst_slack -min
report_tns
