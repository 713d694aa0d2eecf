source [file join [file dirname [info script]] setup.tcl]

read_db $flow_build/2_2_scan_swap.odb
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Follow-pin rails on M1 and M2 and straps on M9, with the block pins on M9 and stacks down to the rails.
# Rows between a macro and the core edge are about 6.6 um long, and each rail segment must cross a
# strap of its own net, so the M9 straps repeat every 5.4 um per net. That pitch is set by the
# segments, not by the drop: a 256x128 macro (1.8 mW, 2.6 mA at 0.7 V) feeds through about 190
# M4-to-M9 stacks of 46 ohm (0.7 mV), against 21 mV for 3% of the supply.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 1.35
# The rails join at one cut every 0.18 um. pdngen's full array, a cut every 36 nm, puts 4.8 million
# cuts on this floorplan, and the detailed router copies each one into the rule checker of every tile
# around it, for up to 1,024 tiles at once. With it the router passed 40 GB. A cut every 0.54 um
# raised the VSS drop to 2.98%.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.18
# One cut a layer keeps each stack to a single signal track on M3 to M7, and clear of the deck's
# 45 nm V6 spacing, which the two-cut arrays that pdngen builds by default break.
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# MACRO GRID
# The fakeram supply pins are M4 stripes, and each M9 strap that crosses a macro drops a stack onto them.
# The M8 straps stay over the macros. Over rows, an M8 strap would cut off the stacks of the other
# net's rails beneath it.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 4.88 -pitch 12.96 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M9} -max_rows 1 -max_columns 1
# The deck wants wider cut spacing between M8 and M9 than pdngen gives by default.
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen

# RAIL STACKS
# pdngen drops a stack from the M2 rail to every M9 strap of its net that the rail crosses, one every
# 5.4 um. Each stack takes a track on M3 to M7 and leaves pads on M4, M6 and M7 that crowd the router.
# Only every fourth strap column keeps its stacks, one every 21.6 um of rail. One rail pair in 16 keeps
# every stack, so that each strap joins the others through rails that cross the whole core, and a rail
# segment that would be left without a stack, such as a row in a grid channel, keeps its middle one.
# A segment end that lies more than one strap pitch (5.4 um) from a kept stack also keeps the stack
# nearest to it. The rail beyond the last stack is fed from one side only, and a strong cell there is a
# point load that drops I r d: route-06 kept such stacks only beyond half the kept pitch (10.8 um), and
# its macro clock buffer at a top-row segment end 8.9 um beyond the last VSS stack dropped 25.5 mV (3.65%).
set stack_keep 4
set tie_rails 16
set row_pitch [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
set first_rail [[lindex [$block getRows] 0] getBBox]
set first_rail [$first_rail yMin]
set strap_pitch [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set end_reach $strap_pitch
set pad_limit [expr {2 * [$block getDbUnitsPerMicron]}]
set kept_stacks 0
set end_stacks 0
set removed_stacks 0
foreach net_name {VDD VSS} {
    set rails {}
    set stacks {}
    set parts {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set bottom [[$via getBottomLayer] getName]
                if {$bottom eq "M2"} {
                    lappend stacks $centre
                }
                if {$bottom in {M2 M3 M4 M5 M6 M7 M8}} {
                    dict lappend parts $centre $box
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M2"} {
                dict lappend rails [lindex $centre 1] [list [$box xMin] [$box xMax]]
            } elseif {$layer in {M3 M4 M5 M6 M7 M8} && [$box getDX] < $pad_limit && [$box getDY] < $pad_limit} {
                dict lappend parts $centre $box
            }
        }
    }
    set first_column [tcl::mathfunc::min {*}[lmap stack $stacks {lindex $stack 0}]]

    # Group the stacks by rail segment, then keep the strap columns of the pattern.
    set segments {}
    foreach stack $stacks {
        lassign $stack x y
        foreach span [dict get $rails $y] {
            lassign $span x0 x1
            if {$x >= $x0 && $x <= $x1} {
                dict lappend segments [list $y $x0 $x1] $stack
                break
            }
        }
    }
    dict for {segment members} $segments {
        lassign $segment y x0 x1
        set rail [expr {round(double($y - $first_rail) / $row_pitch)}]
        if {$rail % $tie_rails < 2} {
            incr kept_stacks [llength $members]
            continue
        }
        set members [lsort -integer -index 0 $members]
        set keep [lmap stack $members {
            expr {round(double([lindex $stack 0] - $first_column) / $strap_pitch) % $stack_keep == 0 ? $stack : [continue]}
        }]
        if {![llength $keep]} {
            set keep [list [lindex $members [expr {[llength $members] / 2}]]]
        }

        # Segment ends
        if {[lindex $keep 0 0] - $x0 > $end_reach && [lindex $keep 0] ne [lindex $members 0]} {
            set keep [linsert $keep 0 [lindex $members 0]]
            incr end_stacks
        }
        if {$x1 - [lindex $keep end 0] > $end_reach && [lindex $keep end] ne [lindex $members end]} {
            lappend keep [lindex $members end]
            incr end_stacks
        }
        incr kept_stacks [llength $keep]
        foreach stack $members {
            if {$stack ni $keep} {
                foreach box [dict get $parts $stack] {
                    odb::dbSBox_destroy $box
                }
                incr removed_stacks
            }
        }
    }
}
puts "FLOW rail stacks kept $kept_stacks ($end_stacks at segment ends), removed $removed_stacks"

# SUPPLY CHECK
# Every instance must sit on the supply nets and every supply net must reach its pins.
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    error "FLOW unconnected supply pins: [lrange $unconnected 0 19]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_3_pdn
