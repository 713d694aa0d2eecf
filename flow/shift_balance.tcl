source [file join [file dirname [info script]] setup.tcl]

set input_stage [expr {[info exists ::env(FLOW_SHIFT_INPUT)] ? $::env(FLOW_SHIFT_INPUT) : "4_2_scan_reorder"}]
read_db $flow_build/$input_stage.odb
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
set scan_nets [list [$block findNet scan_clk]]
set scan_root [$block findInst clkbuf_root_scan]
if {$scan_root ne "NULL"} {
    lappend scan_nets [[$scan_root findITerm Y] getNet]
}
set gates {}
foreach iterm [concat {*}[lmap net $scan_nets {$net getITerms}]] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $scan_root} {
        continue
    }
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

# Late arrival of the rising edge at a pin, for each corner.
proc corner_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set corner [lindex [$path tag] 1]
        set time [$path arrival]
        if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
            dict set found $corner $time
        }
    }
    $paths finish
    return $found
}

# Mean arrival in ps, for each corner.
proc mean_arrivals {pins} {
    sta::worst_slack_cmd max
    set sums {}
    foreach pin $pins {
        dict for {corner time} [corner_arrivals $pin] {
            if {![dict exists $sums $corner]} {
                dict set sums $corner 0.0
            }
            dict set sums $corner [expr {[dict get $sums $corner] + $time}]
        }
    }
    set means {}
    dict for {corner sum} $sums {
        dict set means $corner [expr {$sum / [llength $pins] * 1e12}]
    }
    return $means
}

dict for {domain entry} $gates {
    dict set sinks $domain [tree_sinks [lindex $entry 1]]
    puts "FLOW $domain: [llength [dict get $sinks $domain]] sinks"
}

proc report_means {label} {
    foreach domain {core fh lane0 lane1} {
        set means [mean_arrivals [dict get $::sinks $domain]]
        set arrivals [lsort -real [lmap pin [dict get $::sinks $domain] {get_property $pin arrival_max_rise}]]
        puts [format "FLOW %s %-5s mean %6.1f ps at SS, %6.1f ps at FF, slow earliest %6.1f, latest %6.1f" $label $domain \
            [dict get $means slow] [dict get $means fast] [lindex $arrivals 0] [lindex $arrivals end]]
    }
}
report_means before

# DELAY CHAINS
# The core tree is the deepest, so every other domain's scan gate gets a chain of buffers that delays
# scan_clk by the difference in mean arrival. Without it the fh registers shifted 140 ps before the core
# registers, and the crossings between them missed hold by 123 ps. The chains run from the scan_clk pin to
# each gate at most 50 um apart. In functional mode scan_clk is held low, so they carry no clock.
# The chains and the trees do not scale alike from FF to SS, so no stage count matches both corners exactly.
# Each round takes the count that makes the larger of the two corners' errors smallest, with the stage
# delays at each corner measured from the round before.
set chain_cell BUFx4f_ASAP7_75t_L
set repeater_cell BUFx12f_ASAP7_75t_SL
set crossing_cell BUFx24_ASAP7_75t_SL
set crossing_repeaters 2
set port_box [[$block findBTerm scan_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[[$block getCoreArea] yMax] - 4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
foreach domain {core fh lane0 lane1} {
    dict set means $domain [mean_arrivals [dict get $sinks $domain]]
}
foreach domain {fh lane0 lane1} {
    dict set stage $domain {slow 20.0 fast 12.0}
}
set chain_count 0
foreach round {1 2 3} {
    set target [dict get $means core]
    set added {}
    foreach domain {fh lane0 lane1} {
        lassign [dict get $gates $domain] gate_pin
        set lack_slow [expr {[dict get $target slow] - [dict get $means $domain slow]}]
        set lack_fast [expr {[dict get $target fast] - [dict get $means $domain fast]}]
        set stage_slow [dict get $stage $domain slow]
        set stage_fast [dict get $stage $domain fast]
        set balanced [expr {($lack_slow + $lack_fast) / ($stage_slow + $stage_fast)}]
        lassign [[$gate_pin getInst] getLocation] gate_x gate_y
        set distance [expr {abs($gate_x - $port_x) + abs($gate_y - $port_y)}]
        # The first round stops short, since a stage's wire is not yet known, and later rounds add to it.
        # A domain that needs no delay gets fast repeaters. The lanes' muxes stand about 250 um of wire from
        # the scan_clk pin, which two BUFx24 cross in about 145 ps on the global route's estimate.
        set cell $chain_cell
        set stem scan_clk_delay
        if {$round == 1 && [string match lane* $domain]} {
            set count $crossing_repeaters
            set cell $crossing_cell
            set stem scan_clk_cross
        } elseif {$round == 1} {
            set repeaters [expr {int(ceil($distance / 50000.0))}]
            set count [expr {max(int(0.75 * $balanced), $repeaters)}]
            if {int(0.75 * $balanced) < $repeaters} {
                set cell $repeater_cell
            }
        } else {
            set count [expr {max(0, int(round($balanced)))}]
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
            insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${stem}_${domain}_$chain_count -net_name ${stem}_${domain}
        }
        dict set added $domain $count
        puts [format "FLOW round %d: %s lacks %.1f ps at SS and %.1f ps at FF, %d %s added" \
            $round $domain $lack_slow $lack_fast $count $cell]
    }
    estimate_parasitics -placement
    set previous $means
    foreach domain {core fh lane0 lane1} {
        dict set means $domain [mean_arrivals [dict get $sinks $domain]]
    }
    # Stage delays from the chains added in this round, once a round adds enough buffers to measure them.
    foreach domain {fh lane0 lane1} {
        set count [dict get $added $domain]
        if {$round > 1 && $count >= 2} {
            foreach corner {slow fast} {
                set gained [expr {[dict get $means $domain $corner] - [dict get $previous $domain $corner]}]
                dict set stage $domain $corner [expr {max(4.0, $gained / $count)}]
            }
        }
    }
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
write_stage 4_3_shift_balance
