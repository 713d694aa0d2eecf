source [file join [file dirname [info script]] setup.tcl]

set mode $::env(FLOW_ECO_MODE)
read_db $flow_build/$::env(FLOW_ECO_INPUT).odb
set ::clock_tree_built 1
read_mode_constraints $::env(FLOW_ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
set block [ord::get_db_block]

# PARASITICS
# Nets that repair splits lose their annotation and are timed without wire.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $flow_build 5_2_detail_route.spef]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# CELL RECORD
# Master and location of every cell, and the net on each of its pins, so that afterwards the cells
# that repair added, resized or moved are found, and the pins that it rewired (a pin swap too).
proc cell_place {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

proc cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $nets
}

set place_before {}
set nets_before {}
foreach inst [$block getInsts] {
    dict set place_before [$inst getName] [cell_place $inst]
    dict set nets_before [$inst getName] [cell_nets $inst]
}

# CLOCK SINKS ON TREE NETS ABOVE THE LEAVES
# The tree builder can hang a flop straight on a net that also feeds buffers of the tree. In route-06
# it put u_result/u_fifo/u_read/read_binary[2] on an fh_clk net of the third level, about 100 um of
# wire from its driver, and sign-off's clocks check read 111.9 ps of clock slew at TT at its pin against
# 60 ps. Each such flop moves to the output of the nearest tree buffer on its net, one level down, and
# the repair below and the routing step see the two nets as rewired. The macro clock copies and their
# head buffers, which the clock tree stage hangs on chosen levels on purpose, are not tree buffers here.
proc tree_buffer {inst} {
    return [regexp {^clkbuf_(leaf_)?[0-9]+_} [$inst getName]]
}
if {$mode eq "func"} {
    set moves {}
    foreach net [$block getNets] {
        set buffers {}
        set flops {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[tree_buffer $inst]} {
                lappend buffers $inst
            } elseif {[regexp {^S?DF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $iterm
            }
        }
        if {![llength $buffers]} {
            continue
        }
        foreach iterm $flops {
            lassign [[$iterm getInst] getLocation] x y
            set nearest ""
            foreach buffer $buffers {
                lassign [$buffer getLocation] bx by
                set distance [expr {abs($bx - $x) + abs($by - $y)}]
                if {$nearest eq "" || $distance < $best} {
                    set nearest $buffer
                    set best $distance
                }
            }
            lappend moves [list $iterm $net [[$nearest findITerm Y] getNet] $best]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach move $moves {
        lassign $move iterm from to distance
        $iterm disconnect
        $iterm connect $to
        puts "FLOW ECO clock pin [[$iterm getInst] getName] moved from [$from getName] to [$to getName],\
            [expr {double($distance) / $dbu}] um from that buffer"
    }
    puts "FLOW ECO [llength $moves] flop clock pins moved off tree nets above the leaves"
}

# REPAIR
# repair_timing -setup stops with a segmentation fault on the routed database as soon as it resizes a
# cell (grt::GlobalRouter::addDirtyNet, called from dbInst::swapMaster, in route-11's first ECO), while
# a cell swapped outside the resizer and the hold repair run clean. So setup is repaired here by moving
# the cells of each failing path to their SLVT twins, which have the same footprint, a few rounds at most.
# Hold buffers keep their Vt: on a Gray pointer bit, which has a window of 100 to 340 ps, swapping them
# met the upper end and broke the lower one (route-11, -1.48 ps of hold at FF after the reroute).
proc slvt_twin {master} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        return ""
    }
    set twin [get_lib_cells -quiet */${stem}SL]
    return [expr {[llength $twin] ? [lindex $twin 0] : ""}]
}

proc repair_setup_by_vt {} {
    for {set round 1} {$round <= 4} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
        if {![llength $ends]} {
            puts "FLOW ECO setup met after [expr {$round - 1}] rounds of Vt swaps"
            return
        }
        set swapped {}
        foreach end $ends {
            foreach point [get_property $end points] {
                set inst [get_cells -quiet -of_objects [get_property $point pin]]
                if {![llength $inst] || [lsearch -exact $swapped [get_full_name $inst]] >= 0
                    || [regexp {(^|/)hold[0-9]+$} [get_full_name $inst]]} {
                    continue
                }
                set twin [slvt_twin [get_property $inst ref_name]]
                if {$twin ne ""} {
                    replace_cell $inst $twin
                    lappend swapped [get_full_name $inst]
                }
            }
        }
        puts "FLOW ECO round $round: [llength $ends] failing endpoints, [llength $swapped] cells swapped to SLVT: $swapped"
        if {![llength $swapped]} {
            break
        }
    }
    report_worst_slack -max
}

if {$mode eq "func"} {
    repair_design
    repair_setup_by_vt
}
# The routing step that follows moved a repaired hold path by up to 3.7 ps (route-11), so the functional
# repair leaves 5 ps.
repair_timing -hold -hold_margin [expr {$mode eq "func" ? 5 : 2}]

# LEGALIZATION
# Only new and resized cells may move, so the rest of the routing stays as it is.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $place_before $name] || [dict get $place_before $name] ne [cell_place $inst]} {
        dict set changed $name 1
    }
}
puts "FLOW ECO $mode added or resized [dict size $changed] cells: [dict keys $changed]"

if {[dict size $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
}

# UNROUTING
# Every net on a cell that is new, resized or moved loses its wires, and so does each net that
# gained or lost a pin. The routing step routes exactly the nets that have pins and no wire.
set unrouted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets [cell_nets $inst]
    if {[dict exists $place_before $name] && [dict get $place_before $name] eq [cell_place $inst]} {
        set rewired {}
        foreach old [dict get $nets_before $name] new $nets {
            if {$old ne $new} {
                lappend rewired $old $new
            }
        }
    } else {
        set rewired $nets
    }
    foreach net_name $rewired {
        set net [$block findNet $net_name]
        if {$net_name eq "" || $net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            lappend unrouted $net_name
        }
    }
}
puts "FLOW ECO $mode unrouted [llength $unrouted] nets: $unrouted"

# The routing step keeps the routing stage's SPEF only where neither session changed anything.
set removed 0
foreach name [dict keys $place_before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
file mkdir $flow_build/reports
set channel [open $flow_build/reports/5_3_eco_$mode.changes w]
puts $channel "[dict size $changed] [llength $unrouted] $removed"
close $channel
puts "FLOW ECO $mode removed $removed cells"

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $flow_build/$::env(FLOW_ECO_OUTPUT).odb
