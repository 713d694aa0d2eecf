source [file join [file dirname [info script]] setup.tcl]

read_db $flow_build/4_1_cts.odb
set ::clock_tree_built 1
read_mode_constraints shift
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# The shift constraints hold scan_en at 1, and OpenSTA then passes no edge through a clock gate. The
# balance is therefore taken from the registers that no gate feeds, which are most of each domain.

# DOMAIN ROOTS
# scan_clk enters each domain through the scan gate of its clock mux. The mux output is the domain's root.
set gates {}
foreach iterm [[$block findNet scan_clk] getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^u_(\w+)_clk_mux/} [$inst getName] found domain]} {
        error "FLOW scan_clk reaches [$inst getName] outside the clock muxes"
    }
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
        if {![$term isOutputSignal]} {
            set mux [$term getInst]
        }
    }
    dict set gates $domain [list $iterm [[$mux findITerm Y] getNet]]
}
if {[lsort [dict keys $gates]] ne {core fh lane0 lane1}} {
    error "FLOW scan_clk reaches the muxes of [dict keys $gates]"
}

# Register and macro clock pins below a root, through buffers and inverters.
proc tree_sinks {root} {
    set sinks {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$inst getMaster] isBlock] || ([[$inst getMaster] isSequential] && ![string match ICG* $master])} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

dict for {domain entry} $gates {
    dict set sinks $domain [tree_sinks [lindex $entry 1]]
    puts "FLOW $domain: [llength [dict get $sinks $domain]] sinks"
}

proc report_means {label} {
    foreach domain {core fh lane0 lane1} {
        set arrivals [lmap pin [dict get $::sinks $domain] {get_property $pin arrival_max_rise}]
        set arrivals [lsort -real $arrivals]
        puts [format "FLOW %s %-5s mean %6.1f ps, earliest %6.1f, latest %6.1f" $label $domain \
            [mean_arrival [dict get $::sinks $domain]] [lindex $arrivals 0] [lindex $arrivals end]]
    }
}
report_means before

# DELAY CHAINS
# The core tree is the deepest, so every other domain's scan gate gets a chain of buffers that delays
# scan_clk by the difference in mean arrival. Without it the fh registers shifted 140 ps before the core
# registers, and the crossings between them missed hold by 123 ps. The chains run from the scan_clk pin to
# each gate at most 50 um apart. In functional mode scan_clk is held low, so they carry no clock.
set chain_cell BUFx4f_ASAP7_75t_L
set port_box [[$block findBTerm scan_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[[$block getCoreArea] yMax] - 4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set stage_estimate 20.0
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set chain_count 0
foreach round {1 2 3} {
    set target [mean_arrival [dict get $sinks core]]
    foreach domain {fh lane0 lane1} {
        lassign [dict get $gates $domain] gate_pin
        set lack [expr {$target - [mean_arrival [dict get $sinks $domain]]}]
        lassign [[$gate_pin getInst] getLocation] gate_x gate_y
        set distance [expr {abs($gate_x - $port_x) + abs($gate_y - $port_y)}]
        # The first round stops short, since a stage's wire is not yet known, and later rounds add to it.
        if {$round == 1} {
            set count [expr {max(int(0.75 * $lack / $stage_estimate), int(ceil($distance / 50000.0)))}]
        } else {
            set count [expr {max(0, int(floor($lack / $stage_estimate)))}]
        }
        set pin_name [[$gate_pin getInst] getName]/[[$gate_pin getMTerm] getName]
        for {set index 1} {$index <= $count} {incr index} {
            if {$round == 1} {
                set fraction [expr {double($index) / ($count + 1)}]
            } else {
                set fraction 1.0
            }
            set x [expr {int($port_x + $fraction * ($gate_x - $port_x))}]
            set y [expr {int($port_y + $fraction * ($gate_y - $port_y))}]
            incr chain_count
            insert_buffer -buffer_cell $chain_cell -load_pins [get_pins $pin_name] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name scan_clk_delay_${domain}_$chain_count -net_name scan_clk_${domain}
        }
        puts [format "FLOW round %d: %s lacks %.1f ps, %d buffers added" $round $domain $lack $count]
    }
    estimate_parasitics -placement
}
report_means after

# LEGALIZATION
# Only the chain buffers move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement
report_means legal

# HOLD
# The balance leaves the crossings between domains within about 20 ps of their hold limit in shift mode.
# The flow's other stages repair functional mode only, so these are repaired here.
report_worst_slack -min
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_means repaired
report_worst_slack -min
report_worst_slack -max

global_connect
write_stage 4_2_shift_balance
