source [file join [file dirname [info script]] setup.tcl]

read_db $flow_build/5_3_eco_repair.odb
source [file join [file dirname [info script]] route_layers.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports [file join $flow_build reports]
set scratch [file join $flow_build eco_scratch]
file mkdir $reports $scratch

# NETS TO ROUTE
# The repair steps took the wires off every net that they touched, so these are the nets with
# pins and no wire. Nets are matched by name with DEF escapes removed.
set pending {}
set signal_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set key [string map {\\ {}} [$net getName]]
    dict set signal_nets $key $net
    if {[$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    dict set pending $key $net
}
puts "FLOW ECO [dict size $pending] nets to route: [dict keys $pending]"

# DEF ROUTING STATEMENTS
# A net's statement is read as its header and a list of paths, each a layer, a taper flag and its
# points, vias and patches. Points are {x y ext}, with ext empty where DEF leaves the default.
proc def_net_paths {statement} {
    set start [string first "+ ROUTED" $statement]
    if {$start < 0} {
        return [list $statement {}]
    }
    set header [string range $statement 0 $start-1]
    set body [string range $statement $start+8 end]
    set body [string trimright [string trim $body] ";"]
    set paths {}
    foreach text [split [regsub -all {\sNEW\s} " $body " "\x01"] "\x01"] {
        set tokens [regexp -all -inline {\S+} $text]
        if {![llength $tokens]} {
            continue
        }
        set layer [lindex $tokens 0]
        set taper 0
        set items {}
        set x ""
        set y ""
        set i 1
        while {$i < [llength $tokens]} {
            set token [lindex $tokens $i]
            if {$token eq "TAPER"} {
                set taper 1
                incr i
            } elseif {$token eq "("} {
                set close [lsearch -start $i -exact $tokens ")"]
                set values [lrange $tokens $i+1 $close-1]
                if {[lindex $values 0] ne "*"} {
                    set x [lindex $values 0]
                }
                if {[lindex $values 1] ne "*"} {
                    set y [lindex $values 1]
                }
                lappend items [list point $x $y [lindex $values 2]]
                set i [expr {$close + 1}]
            } elseif {$token eq "RECT"} {
                lappend items [list rect {*}[lrange $tokens $i+2 $i+5]]
                set i [expr {$i + 7}]
            } elseif {[regexp {^[A-Za-z_]} $token] && $token ni {MASK VIRTUAL STYLE TAPERRULE}} {
                lappend items [list via $token]
                incr i
            } else {
                error "FLOW ECO cannot read DEF routing token $token in: $text"
            }
        }
        lappend paths [list $layer $taper $items]
    }
    return [list $header $paths]
}

# Calls the body with the name and text of every net statement in a DEF file's NETS section.
proc foreach_def_net {file name_var statement_var body} {
    upvar 1 $name_var name $statement_var statement
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "NETS *" $line]} {
            break
        }
    }
    set text ""
    while {[gets $channel line] >= 0} {
        if {$line eq "END NETS"} {
            break
        }
        append text $line "\n"
        if {[string index [string trimright $line] end] eq ";"} {
            set statement $text
            set name [lindex [regexp -inline {^\s*-\s+(\S+)} $text] 1]
            set text ""
            set code [catch {uplevel 1 $body} message options]
            if {$code == 3} {
                break
            } elseif {$code != 0 && $code != 4} {
                close $channel
                return -options $options $message
            }
        }
    }
    close $channel
}

# WIDTHS AND VIAS
set default_width {}
set rule_width {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    dict set default_width [$layer getName] [$layer getWidth]
    foreach rule [$block getNonDefaultRules] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            dict set rule_width [$rule getName] [$layer getName] [$layer_rule getWidth]
        }
    }
}
set via_layers {}
foreach via [concat [$tech getVias] [$block getVias]] {
    dict set via_layers [$via getName] [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc other_layer {via layer} {
    lassign [dict get $::via_layers $via] bottom top
    return [expr {$layer eq $bottom ? $top : $bottom}]
}

# HELD WIRING
# A routed net becomes a special net with its wires, vias and patches as special wiring, so that the
# router keeps them as they are and computes no pin access for them. Regular wires run half their
# width past each point unless the point gives its own extension, and special wires end flush, so
# the extension is drawn into the path. The reader takes a rectangle only with one even side, so a
# patch with two odd sides is written as two overlapping rectangles.
proc held_net {name header paths rule tiles} {
    set text "    - $name"
    if {[regexp {\+\s*USE\s+\S+} $header use]} {
        append text " $use"
    }
    set wiring {}
    set rects {}
    foreach path $paths {
        lassign $path layer taper items
        set previous {}
        foreach item $items {
            switch [lindex $item 0] {
                point {
                    lassign $item - x y ext
                    set width [dict get $::default_width $layer]
                    if {$rule ne "" && !$taper && [dict exists $::rule_width $rule $layer]} {
                        set width [dict get $::rule_width $rule $layer]
                    }
                    if {[llength $previous]} {
                        lassign $previous x0 y0 ext0
                        set ext0 [expr {$ext0 eq "" ? $width / 2 : $ext0}]
                        set ext1 [expr {$ext eq "" ? $width / 2 : $ext}]
                        if {$x0 == $x} {
                            set low [expr {$y0 <= $y ? $y0 - $ext0 : $y - $ext1}]
                            set high [expr {$y0 <= $y ? $y + $ext1 : $y0 + $ext0}]
                            if {[box_in_windows [list $x $low $x $high] $tiles]} {
                                lappend wiring "$layer $width ( $x $low ) ( $x $high )"
                            }
                        } else {
                            set low [expr {$x0 <= $x ? $x0 - $ext0 : $x - $ext1}]
                            set high [expr {$x0 <= $x ? $x + $ext1 : $x0 + $ext0}]
                            if {[box_in_windows [list $low $y $high $y] $tiles]} {
                                lappend wiring "$layer $width ( $low $y ) ( $high $y )"
                            }
                        }
                    }
                    set previous [list $x $y $ext]
                }
                via {
                    set via [lindex $item 1]
                    lassign $previous x y
                    if {[box_in_windows [list $x $y $x $y] $tiles]} {
                        lappend wiring "$layer 0 ( $x $y ) $via"
                    }
                    set layer [other_layer $via $layer]
                }
                rect {
                    lassign $item - x1 y1 x2 y2
                    lassign $previous x y
                    set box [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
                    lassign $box left bottom right top
                    if {![box_in_windows $box $tiles]} {
                        continue
                    }
                    if {($right - $left) % 2 && ($top - $bottom) % 2} {
                        lappend rects "$layer ( $left $bottom ) ( [expr {$right - 1}] $top )"
                        lappend rects "$layer ( [expr {$left + 1}] $bottom ) ( $right $top )"
                    } else {
                        lappend rects "$layer ( $left $bottom ) ( $right $top )"
                    }
                }
            }
        }
    }
    if {![llength $wiring] && ![llength $rects]} {
        return ""
    }
    if {[llength $wiring]} {
        append text "\n      + ROUTED [join $wiring "\n      NEW "]"
    }
    foreach rect $rects {
        append text "\n      + RECT $rect"
    }
    return "$text ;\n"
}

# SCRATCH DESIGN
# The router runs in a session of its own on a DEF in which every routed net is held as special
# wiring, so that it routes, checks and changes only the pending nets. A routed database given to
# the router directly is first walked whole, one worker per region (see the run record eco-05).
# Only the cells and the held wiring near the pending nets are kept, since pin access is computed
# for every cell of a kind that a pending net reaches and each pass of the router visits the whole
# die. Held nets lose their pins.
proc held_def {source target pending kept tiles} {
    set specials [open $target.special w]
    set regulars [open $target.regular w]
    set special_count 0
    set regular_count 0
    foreach_def_net $source name statement {
        lassign [def_net_paths $statement] header paths
        if {[llength $paths]} {
            set rule [lindex [regexp -inline {NONDEFAULTRULE\s+(\S+)} $header] 1]
            set text [held_net $name $header $paths $rule $tiles]
            if {$text ne ""} {
                puts -nonewline $specials $text
                incr special_count
            }
        } elseif {[dict exists $pending [string map {\\ {}} $name]]} {
            puts -nonewline $regulars $statement
            incr regular_count
        }
    }
    close $specials
    close $regulars

    set input [open $source]
    set output [open $target w]
    while {[gets $input line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set components {}
            while {[gets $input line] >= 0 && $line ne "END COMPONENTS"} {
                set name [lindex [regexp -inline {^\s*-\s+(\S+)} $line] 1]
                if {[dict exists $kept [string map {\\ {}} $name]]} {
                    lappend components $line
                }
            }
            puts $output "COMPONENTS [llength $components] ;"
            puts $output [join $components "\n"]
            puts $output "END COMPONENTS"
        } elseif {[regexp {^SPECIALNETS (\d+) ;} $line -> count]} {
            puts $output "SPECIALNETS [expr {$count + $special_count}] ;"
        } elseif {$line eq "END SPECIALNETS"} {
            set channel [open $target.special]
            fcopy $channel $output
            close $channel
            puts $output $line
        } elseif {[string match "NETS *" $line]} {
            puts $output "NETS $regular_count ;"
            set channel [open $target.regular]
            fcopy $channel $output
            close $channel
            while {[gets $input line] >= 0 && $line ne "END NETS"} {}
            puts $output "END NETS"
        } else {
            puts $output $line
        }
    }
    close $input
    close $output
    file delete $target.special $target.regular
    return $special_count
}

# The area of a net's pins, with a margin for detours.
proc net_window {net margin} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend xs [$box xMin] [$box xMax]
                lappend ys [$box yMin] [$box yMax]
            }
        }
    }
    return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

# Cells and held wiring are kept where they meet a 10 um tile that one of the windows touches.
proc window_tiles {windows} {
    set tiles {}
    foreach window $windows {
        lassign [lmap value $window {expr {$value / 10000}}] left bottom right top
        for {set x $left} {$x <= $right} {incr x} {
            for {set y $bottom} {$y <= $top} {incr y} {
                dict set tiles $x,$y 1
            }
        }
    }
    return $tiles
}

proc box_in_windows {box tiles} {
    lassign [lmap value $box {expr {$value / 10000}}] left bottom right top
    for {set x $left} {$x <= $right} {incr x} {
        for {set y $bottom} {$y <= $top} {incr y} {
            if {[dict exists $tiles $x,$y]} {
                return 1
            }
        }
    }
    return 0
}

proc in_windows {x y windows} {
    foreach window $windows {
        lassign $window left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 1
        }
    }
    return 0
}

set window_margin 20000 ;# 20 um
if {[dict size $pending]} {
    # ROUTE
    # A marker that the scratch route cannot clear names held wiring that it may not move, typically
    # a wire across a new cell's pin. Those nets lose their wires too, and the round is repeated.
    set ::env(FLOW_ECO_SCRATCH) $scratch
    set report [file join $scratch eco_route_drc.rpt]
    for {set round 1} {1} {incr round} {
        set start [clock seconds]
        set windows {}
        set held_windows {}
        dict for {key net} $pending {
            lappend windows [net_window $net $window_margin]
            lappend held_windows [net_window $net [expr {$window_margin + 2000}]]
        }
        set held_tiles [window_tiles $held_windows]
        set cell_tiles [window_tiles $windows]
        set kept {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[box_in_windows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $cell_tiles]} {
                dict set kept [string map {\\ {}} [$inst getName]] 1
            }
        }
        write_def [file join $scratch eco_full.def]
        set held [held_def [file join $scratch eco_full.def] [file join $scratch eco_held.def] $pending $kept \
            $held_tiles]
        puts "FLOW ECO round $round: [dict size $pending] nets to route, $held held, [dict size $kept] cells kept,\
            DEF in [expr {[clock seconds] - $start}] s"
        file delete -force $report [file join $scratch eco_routed.def]
        exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
            [file join [file dirname [info script]] eco_patch.tcl] >@ stdout 2>@ stderr

        set channel [open $report]
        set sources [regexp -all -inline -line {srcs:.*$} [read $channel]]
        close $channel
        if {![llength $sources]} {
            break
        }
        set released {}
        foreach {- name} [regexp -all -inline {net:(\S+)} [join $sources]] {
            set key [string map {\\ {}} $name]
            if {[dict exists $signal_nets $key] && ![dict exists $pending $key]} {
                dict set released $key 1
            }
        }
        if {![dict size $released] || $round == 3} {
            file copy -force $report [file join $reports 5_3_eco_drc.rpt]
            error "FLOW ECO the scratch route left [llength $sources] violations, see $reports/5_3_eco_drc.rpt"
        }
        puts "FLOW ECO round $round left [llength $sources] violations, releasing [dict keys $released]"
        foreach key [dict keys $released] {
            set net [dict get $signal_nets $key]
            odb::dbWire_destroy [$net getWire]
            dict set pending $key $net
        }
    }

    # SPLICE
    # Each routed path goes into the database as the DEF reader would have built it.
    set encoder [odb::dbWireEncoder]
    set routed {}
    foreach_def_net [file join $scratch eco_routed.def] name statement {
        lassign [def_net_paths $statement] header paths
        if {![llength $paths]} {
            continue
        }
        set key [string map {\\ {}} $name]
        dict set routed $key [string range $statement [string first "+ ROUTED" $statement] end]
        if {![dict exists $pending $key]} {
            error "FLOW ECO the scratch design routed $name, which was not pending"
        }
        set net [dict get $pending $key]
        set rule [$net getNonDefaultRule]
        set wire [odb::dbWire_create $net]
        $encoder begin $wire
        foreach path $paths {
            lassign $path layer taper items
            set layer [$tech findLayer $layer]
            if {$rule ne "NULL" && !$taper && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
                $encoder newPath $layer ROUTED $layer_rule
            } else {
                $encoder newPath $layer ROUTED
            }
            foreach item $items {
                switch [lindex $item 0] {
                    point {
                        lassign $item - x y ext
                        if {![in_windows $x $y $windows]} {
                            error "FLOW ECO net $key was routed outside the cells kept in the scratch design, at $x $y"
                        }
                        if {$ext eq ""} {
                            $encoder addPoint $x $y
                        } else {
                            $encoder addPoint $x $y $ext
                        }
                    }
                    via {
                        set via [$tech findVia [lindex $item 1]]
                        if {$via eq "NULL"} {
                            error "FLOW ECO via [lindex $item 1] is not in the technology"
                        }
                        $encoder addTechVia $via
                    }
                    rect {
                        $encoder addRect {*}[lrange $item 1 4]
                    }
                }
            }
        }
        $encoder end
    }
    puts "FLOW ECO spliced [dict size $routed] routed nets"
    foreach key [dict keys $pending] {
        if {![dict exists $routed $key]} {
            error "FLOW ECO net $key was not routed"
        }
    }

    # CHECK
    # The database must now give back exactly the wiring that the router wrote.
    write_def [file join $scratch eco_spliced.def]
    set mismatched {}
    foreach_def_net [file join $scratch eco_spliced.def] name statement {
        set key [string map {\\ {}} $name]
        if {[dict exists $routed $key]} {
            set start [string first "+ ROUTED" $statement]
            if {[string range $statement $start end] ne [dict get $routed $key]} {
                lappend mismatched $key
            }
        }
    }
    if {[llength $mismatched]} {
        error "FLOW ECO the database differs from the router's wiring on [llength $mismatched] nets: $mismatched"
    }
}

if {![design_is_routed]} {
    error "FLOW unrouted nets remain"
}
global_connect
write_stage 5_3_eco

# EXTRACTION
# Extraction drops the router's patches from the database, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $flow_build 5_3_eco.spef]
