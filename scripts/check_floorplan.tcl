source $::env(BWV_ROOT)/flow/setup.tcl
source $::env(BWV_ROOT)/flow/scan_rules.tcl

read_db $::env(FLOW_DATABASE)
read_mode_constraints func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok message} {
    if {$ok} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc bounds {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# UTILIZATION
# Measured on the database from global placement, before repair adds buffers. The core height moves
# in whole rows, a step of about 0.15 points, and the taps follow it, so 0.3 points is allowed.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
check [expr {abs($utilization - 54.0) <= 0.3}] [format "utilization %.2f%% (target 54%% +/- 0.3)" $utilization]

# MACROS
proc macro {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        puts "FAIL macro $name is missing"
        exit 1
    }
    return $inst
}

proc facing_pair {west east low high} {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
    check [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && [$west_box yMin] == [$east_box yMin]
        && $channel >= $low && $channel <= $high}] \
        [format "%s (%s, MY wanted) faces %s (%s, R0 wanted) across %.2f um" \
            [$west getName] [$west getOrient] [$east getName] [$east getOrient] $channel]
    return [list [$west_box xMax] [$east_box xMin]]
}

set flush [expr {round(0.05 * $dbu)}]
set west_inner 0
set east_inner [$die xMax]
set channels {}
foreach layer {0 1 2 3} {
    set bottom_west [macro u_grid$layer/u_ram0/u_macro]
    set bottom_east [macro u_grid$layer/u_ram1/u_macro]
    set top_west [macro u_grid$layer/u_ram2/u_macro]
    set top_east [macro u_grid$layer/u_ram3/u_macro]
    lappend channels [facing_pair $bottom_west $bottom_east 10 20]
    facing_pair $top_west $top_east 10 20
    foreach inst [list $bottom_west $bottom_east] {
        check [expr {[[$inst getBBox] yMin] == [$core yMin]}] "[$inst getName] flush with the core bottom"
    }
    foreach inst [list $top_west $top_east] {
        check [expr {[$core yMax] - [[$inst getBBox] yMax] < $flush}] "[$inst getName] flush with the core top"
    }
    foreach inst [list $bottom_west $bottom_east $top_west $top_east] {
        set box [$inst getBBox]
        if {$layer < 2} {
            check [expr {[$box xMax] < [$die xMax] / 2}] "[$inst getName] in the west bank"
            set west_inner [expr {max($west_inner, [$box xMax])}]
        } else {
            check [expr {[$box xMin] > [$die xMax] / 2}] "[$inst getName] in the east bank"
            set east_inner [expr {min($east_inner, [$box xMin])}]
        }
    }
}
set mid [expr {($west_inner + $east_inner) / 2}]

facing_pair [macro u_weight0/u_ram0/u_macro] [macro u_weight0/u_ram1/u_macro] 8 20
facing_pair [macro u_weight1/u_ram0/u_macro] [macro u_weight1/u_ram1/u_macro] 8 20
set north [list [macro u_weight0/u_ram0/u_macro] [macro u_weight0/u_ram1/u_macro] [macro u_cmp/u_table/u_macro]]
set south [list [macro u_weight1/u_ram0/u_macro] [macro u_weight1/u_ram1/u_macro]]
set clearance [expr {round(10.0 * $dbu)}]
foreach inst [concat $north $south] {
    set box [$inst getBBox]
    check [expr {[$inst getOrient] in {R0 MY} && [$box xMin] - $west_inner >= $clearance && $east_inner - [$box xMax] >= $clearance}] \
        "[$inst getName] ([$inst getOrient]) in the centre, clear of the bank edges"
}
foreach inst $north {
    check [expr {[$core yMax] - [[$inst getBBox] yMax] < $flush}] "[$inst getName] on the north edge"
}
foreach inst $south {
    check [expr {[[$inst getBBox] yMin] == [$core yMin]}] "[$inst getName] on the south edge"
}

# KEEP-OUTS
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu) - 1}]
set keepouts {}
foreach inst $macros {
    lassign [bounds [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set crowded 0
foreach row [$block getRows] {
    set box [bounds [$row getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} {
            incr crowded
        }
    }
}
check [expr {$crowded == 0}] "rows keep $::env(MACRO_ROWS_HALO_X) um from every macro ($crowded rows closer)"

set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [bounds [$blockage getBBox]]
    } else {
        lappend hard [bounds [$blockage getBBox]]
    }
}
foreach layer {0 1 2 3} {
    foreach {bottom top} {u_ram0 u_ram2 u_ram1 u_ram3} {
        set low [[[macro u_grid$layer/$bottom/u_macro] getBBox] yMax]
        set high [[[macro u_grid$layer/$top/u_macro] getBBox] yMin]
        set box [[macro u_grid$layer/$bottom/u_macro] getBBox]
        set gap [list [expr {[$box xMin] + 1}] [expr {$low + 1}] [expr {[$box xMax] - 1}] [expr {$high - 1}]]
        if {[microns [expr {$high - $low}]] < 14.0} {
            set covered 0
            foreach blockage $hard {
                lassign $blockage x0 y0 x1 y1
                lassign $gap gx0 gy0 gx1 gy1
                if {$x0 <= $gx0 && $x1 >= $gx1 && $y0 <= $gy0 && $y1 >= $gy1} {
                    set covered 1
                }
            }
            check $covered [format "hard blockage in the %.2f um gap above u_grid$layer/$bottom" [microns [expr {$high - $low}]]]
        }
    }
}
set gap_low [[[macro u_grid0/u_ram0/u_macro] getBBox] yMax]
set gap_high [[[macro u_grid0/u_ram2/u_macro] getBBox] yMin]
foreach channel $channels {
    lassign $channel x0 x1
    set mouth [list $x0 $gap_low $x1 $gap_high]
    set found 0
    foreach blockage $soft {
        if {[overlaps $blockage $mouth]} {
            set found 1
        }
    }
    check $found [format "soft blockage at the channel mouth %.2f-%.2f um" [microns $x0] [microns $x1]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
        continue
    }
    foreach blockage $hard {
        if {[overlaps [bounds [$inst getBBox]] $blockage]} {
            incr intruders
        }
    }
}
check [expr {$intruders == 0}] "no logic cell in a hard blockage ($intruders found)"

# PINS
proc side_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] == [$::die yMax]} {
        return north
    } elseif {[$box yMin] == [$::die yMin]} {
        return south
    } elseif {[$box xMin] == [$::die xMin]} {
        return west
    } elseif {[$box xMax] == [$::die xMax]} {
        return east
    }
    return none
}

# Each rule: name patterns, side, and the span of the edge, as west half, east half or centre of the centre.
set pin_rules {
    {{ing_*}                                          north west}
    {{res_*}                                          north east}
    {{core_clk core_rst_n fh_clk fh_rst_n scan_clk}   north centre}
    {{tap0_* lane0_clk lane0_rst_n}                   south west}
    {{tap1_* lane1_clk lane1_rst_n}                   south east}
    {{scan_en scan_mode scan_in* scan_out*}           south centre}
    {{cap_in*}                                        west edge}
    {{cap_out*}                                       east edge}
}
set misplaced {}
set extent [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set rule ""
    foreach candidate $pin_rules {
        foreach pattern [lindex $candidate 0] {
            if {[string match $pattern $name]} {
                set rule $candidate
            }
        }
    }
    if {$rule eq ""} {
        lappend misplaced "$name (no rule)"
        continue
    }
    lassign $rule patterns side span
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $span {
        west {set inside [expr {$x > $west_inner && $x < $mid}]}
        east {set inside [expr {$x > $mid && $x < $east_inner}]}
        centre {set inside [expr {abs($x - $mid) < 25 * $dbu}]}
        edge {set inside 1}
    }
    if {[side_of $bterm] ne $side || !$inside} {
        lappend misplaced "$name ([side_of $bterm] [format %.2f [microns $x]] [format %.2f [microns $y]])"
    }
    if {$span eq "edge"} {
        dict lappend extent $side $y
    }
}
check [expr {![llength $misplaced]}] "every port on its side ([llength $misplaced] misplaced: [lrange $misplaced 0 9])"
foreach side {west east} {
    set heights [lsort -integer [dict get $extent $side]]
    set spread [expr {double([lindex $heights end] - [lindex $heights 0]) / [$core dy]}]
    check [expr {$spread > 0.9}] [format "capture pins spread over %.0f%% of the $side edge" [expr {100.0 * $spread}]]
}

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_signal [$tech findLayer M7]
check [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) eq "M2"}] \
    "flow signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
check [expr {[$block getMaxRoutingLayer] == [$top_signal getRoutingLevel]}] \
    "database signal layers end at routing level [$block getMaxRoutingLayer] (M7 is [$top_signal getRoutingLevel])"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
check [expr {![llength $high_pins]}] "no signal pin above M7 ([lrange $high_pins 0 9])"
# Stacks leave pads of a fraction of a micron on M3 to M8. Anything longer than 2 um is a strap or a rail.
set power_layers {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && max([$box getDX], [$box getDY]) > 2 * $dbu} {
                dict set power_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set power_layers [lsort [dict keys $power_layers]]
check [expr {$power_layers eq {M1 M2 M8 M9}}] "supply straps and rails on [join $power_layers {, }] (M1, M2, M8, M9 expected)"

# SCAN CHAINS
set domains [scan_domains {core_clk fh_clk lane0_clk lane1_clk}]
set scan_enable [[$block findBTerm scan_en] getNet]
set on_chain [dict create]
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 32} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no ports"
        continue
    }
    set net [$scan_in getNet]
    set flops {}
    set ended 0
    while {!$ended} {
        if {[$scan_out getNet] eq $net} {
            set ended 1
            break
        }
        set next {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1 || [dict exists $on_chain [lindex $next 0]]} {
            lappend chain_faults "chain $chain breaks after [llength $flops] flops"
            break
        }
        set inst [lindex $next 0]
        dict set on_chain $inst $chain
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {!$ended || ![llength $flops]} {
        continue
    }
    set clocks {}
    foreach inst $flops {
        dict set clocks [expr {[dict exists $domains $inst] ? [dict get $domains $inst] : "none"}] 1
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            lappend chain_faults "[$inst getName] has SE off scan_en"
        }
    }
    if {[dict size $clocks] != 1} {
        lappend chain_faults "chain $chain mixes [dict keys $clocks]"
    } elseif {[first_stage [lindex $flops end] $domains]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    lappend lengths [list $chain [dict keys $clocks] [llength $flops]]
}
set scan_flops 0
set stray 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $on_chain $inst]} {
            incr stray
        }
    }
    if {[string match $reset_sync_pattern [$inst getName]] && [dict exists $on_chain $inst]} {
        lappend chain_faults "reset synchronizer flop [$inst getName] on chain [dict get $on_chain $inst]"
    }
}
check [expr {[llength $lengths] == 32}] "[llength $lengths] of 32 chains run from scan_in to scan_out"
check [expr {![llength $chain_faults]}] "chains are whole, keep to one domain each and end off synchronizers ([lrange $chain_faults 0 9])"
check [expr {$stray == 0}] "every scan flop is on a chain ($stray of $scan_flops left off)"
set split [dict create]
set longest 0
foreach entry $lengths {
    lassign $entry chain clock length
    dict incr split $clock
    set longest [expr {max($longest, $length)}]
}
set mean [expr {double($scan_flops) / 32}]
check [expr {$longest <= 1.25 * $mean}] [format "longest chain %d flops against a mean of %.1f (split %s)" $longest $mean $split]

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
