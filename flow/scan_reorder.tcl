source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_rules.tcl]

read_db $flow_build/4_1_cts.odb
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# The placement-based order of 3_2 joined flops of different clock leaves, so most shift links crossed
# leaves and carried their skew. After the tree each chain follows the tree instead: the flops of one
# leaf buffer or clock gate stay together, and neighbouring leaves share the deepest common buffer.

# CHAINS AS STITCHED
# Placement and the tree may have put buffers on a shift link, so the trace walks through them.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]
}

proc next_flop {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_flop [$output getNet]]
                }
            }
        }
    }
    return $found
}

set domain [scan_domains {core_clk fh_clk lane0_clk lane1_clk}]
set chain_count 32
set chain_domain {}
set scan_flops {}
set crossings 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set next [next_flop $net]
        if {![llength $next]} {
            break
        }
        if {[llength $next] != 1} {
            error "FLOW chain $chain branches after [llength $flops] flops"
        }
        lappend flops [lindex $next 0]
        set net [[lindex $next 0] findITerm QN]
        set net [$net getNet]
    }
    for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[[[lindex $flops $index] findITerm CLK] getNet] ne [[[lindex $flops $index-1] findITerm CLK] getNet]} {
            incr crossings
        }
    }
    set clocks [lsort -unique [lmap inst $flops {dict get $domain $inst}]]
    if {[llength $clocks] != 1} {
        error "FLOW chain $chain holds flops of $clocks"
    }
    dict set chain_domain $chain $clocks
    lappend scan_flops {*}$flops
}
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_count
    }
}
if {[llength $scan_flops] != $scan_count} {
    error "FLOW chains hold [llength $scan_flops] of $scan_count scan flops"
}
puts "FLOW $scan_count scan flops on $chain_count chains traced, $crossings shift links between clock leaves"

# TREE ORDER
# Each domain's tree is walked from its root, depth first. A buffer's own flops come first, in
# nearest-neighbour order, then its child buffers and gates, the nearest first.
set on_chain [dict create]
foreach inst $scan_flops {
    dict set on_chain $inst 1
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return NULL
}

proc is_tree_cell {inst} {
    return [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
}

proc tree_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
            return $net
        }
        set input [clock_input [$driver getInst]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc walk_tree {net} {
    set flops {}
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::on_chain $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops $inst
        } elseif {[is_tree_cell $inst] && $iterm eq [clock_input $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend children [list $inst [$output getNet]]
                }
            }
        }
    }
    while {[llength $flops]} {
        set best 0
        for {set index 1} {$index < [llength $flops]} {incr index} {
            if {[distance [lindex $flops $index] {*}$::position] < [distance [lindex $flops $best] {*}$::position]} {
                set best $index
            }
        }
        set inst [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend ::order $inst
        set ::position [$inst getLocation]
    }
    while {[llength $children]} {
        set best 0
        for {set index 1} {$index < [llength $children]} {incr index} {
            if {[distance [lindex $children $index 0] {*}$::position] < [distance [lindex $children $best 0] {*}$::position]} {
                set best $index
            }
        }
        set child [lindex $children $best 1]
        set children [lreplace $children $best $best]
        walk_tree $child
    }
}

# The walk starts at the scan pins on the south edge, where the chains start and end.
set port_box [[$block findBTerm "scan_in\[0\]"] getBBox]
set start [list [$port_box xMin] [$port_box yMin]]
set roots [dict create]
foreach inst $scan_flops {
    dict set roots [dict get $domain $inst] [tree_root $inst] 1
}
set sequence [dict create]
dict for {clock nets} $roots {
    set ::order {}
    set ::position $start
    foreach net [dict keys $nets] {
        walk_tree $net
    }
    set expected [llength [lsearch -all [dict values $domain] $clock]]
    if {[llength $::order] != $expected} {
        error "FLOW the $clock tree reaches [llength $::order] of its $expected scan flops"
    }
    dict set sequence $clock $::order
    puts "FLOW $clock: [llength $::order] scan flops below [dict size $nets] tree roots"
}

# CHAINS
# Each domain keeps its chains and their ports, and its tree order is cut into lengths that differ by
# one at most. Segments go to the ports in order of their mean x, as the ports run along the edge.
proc mean_x {flops} {
    set sum 0.0
    foreach inst $flops {
        set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
    }
    return [expr {$sum / [llength $flops]}]
}

set chains [dict create]
dict for {clock order} $sequence {
    set indices {}
    dict for {chain chain_clock} $chain_domain {
        if {$chain_clock eq $clock} {
            lappend indices $chain
        }
    }
    set count [llength $indices]
    set total [llength $order]
    set segments {}
    for {set part 0} {$part < $count} {incr part} {
        set segment [lrange $order [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
        # A chain must not end on the first stage of a synchronizer, so the last flop that is not one
        # changes places with the end, as in the stitch.
        set tail [expr {[llength $segment] - 1}]
        set swap $tail
        while {$swap >= 0 && [first_stage [lindex $segment $swap] $domain]} {
            incr swap -1
        }
        if {$swap < 0} {
            error "FLOW a $clock chain holds only synchronizer first stages"
        }
        set last [lindex $segment $swap]
        set segment [lreplace $segment $swap $swap [lindex $segment $tail]]
        set segment [lreplace $segment $tail $tail $last]
        lappend segments [list [mean_x $segment] $segment]
    }
    set segments [lsort -real -index 0 $segments]
    foreach chain [lsort -integer $indices] segment $segments {
        dict set chains $chain [lindex $segment 1]
    }
}

# RESTITCH
# Every SI and the input of every scan_out port buffer leave their old nets first. Repeaters left without
# a load are removed, except the port buffers: each chain starts at its scan_in buffer's output and ends at
# its scan_out buffer's input, so no port meets a flop or a functional net directly. route-06 lost the
# port buffers here, and sign-off's port_buffers item failed on 22 scan_in and 11 scan_out ports.
proc port_buffer {port} {
    set net [$port getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        error "FLOW [$port getName] has [llength $iterms] cells on its net, not one port buffer"
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        error "FLOW [$port getName] meets [$inst getName] ([[$inst getMaster] getName]), not a buffer"
    }
    return $inst
}
set scan_enable [[$block findBTerm scan_en] getNet]
set old_nets {}
set port_buffers {}
set chain_heads {}
set chain_tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set buffer [port_buffer [$block findBTerm "scan_in\[$chain\]"]]
    lappend port_buffers $buffer
    dict set chain_heads $chain [[$buffer findITerm Y] getNet]
    set buffer [port_buffer [$block findBTerm "scan_out\[$chain\]"]]
    lappend port_buffers $buffer
    dict set chain_tails $chain $buffer
}
foreach inst $scan_flops {
    set iterm [$inst findITerm SI]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
}
dict for {chain buffer} $chain_tails {
    set iterm [$buffer findITerm A]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
}

proc has_load {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed 0
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets net]
    if {[has_load $net]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [$driver getInst] in $port_buffers} {
        continue
    }
    if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        set inst [$driver getInst]
        set input [[clock_input $inst] getNet]
        odb::dbInst_destroy $inst
        incr removed
        if {$input ne "NULL"} {
            lappend old_nets $input
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    } elseif {$driver eq "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "FLOW $removed repeaters on the old shift links removed"

# The scan enable reaches the flops through the buffers that repair gave it.
proc source_net {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return $net
        }
        set net [[clock_input [$driver getInst]] getNet]
    }
    return $net
}

set report [open $flow_build/scan_chains.txt w]
set crossings 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [dict get $chains $chain]
    set net [dict get $chain_heads $chain]
    set leaf ""
    foreach inst $order {
        [$inst findITerm SI] connect $net
        if {[source_net [[$inst findITerm SE] getNet]] ne $scan_enable} {
            error "FLOW [$inst getName] has SE off scan_en"
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$leaf ne "" && $clock_net ne $leaf} {
            incr crossings
        }
        set leaf $clock_net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }
    [[dict get $chain_tails $chain] findITerm A] connect $net

    # SDFH has only QN, so every hop inverts: a chain of odd length inverts from scan_in to scan_out.
    set length [llength $order]
    set clock [dict get $chain_domain $chain]
    puts $report "chain $chain $clock length $length [expr {$length % 2 ? {inverting} : {non-inverting}}]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    puts "FLOW chain $chain on $clock: $length flops"
}
close $report
puts "FLOW [expr {$scan_count - $chain_count}] shift links, $crossings of them between clock leaves"

# REPAIR
# A new shift link hangs its wire on a functional output, and on route-04's tree that cost up to 118 ps
# of setup where the output was already critical, so setup is repaired before hold.
# The fakeram inputs need 50 ps of hold at both corners; the margin covers the estimate before routing.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

global_connect
write_stage 4_2_scan_reorder
