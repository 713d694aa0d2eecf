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
set signal_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set signal_nets [string map {\\ {}} [$net getName]] $net
}

proc unwired_nets {signal_nets} {
    set nets {}
    dict for {key net} $signal_nets {
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            dict set nets $key $net
        }
    }
    return $nets
}

set pending [unwired_nets $signal_nets]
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
# die. Held nets lose their pins. Keep-outs are added as routing blockages, each a layer and a box.
proc held_def {source target pending kept tiles keepouts} {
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
        } elseif {[regexp {^BLOCKAGES (\d+) ;} $line -> count]} {
            puts $output "BLOCKAGES [expr {$count + [llength $keepouts]}] ;"
            set blockages 1
        } elseif {$line eq "END BLOCKAGES"} {
            puts -nonewline $output [keepout_text $keepouts]
            puts $output $line
        } elseif {[regexp {^SPECIALNETS (\d+) ;} $line -> count]} {
            if {![info exists blockages] && [llength $keepouts]} {
                puts $output "BLOCKAGES [llength $keepouts] ;"
                puts -nonewline $output [keepout_text $keepouts]
                puts $output "END BLOCKAGES"
            }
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

proc keepout_text {keepouts} {
    set text ""
    foreach keepout $keepouts {
        lassign $keepout layer left bottom right top
        append text "    - LAYER $layer RECT ( $left $bottom ) ( $right $top ) ;\n"
    }
    return $text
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

# Windows of the database check for one routed net: its extent with a margin or, where that is
# large, the tiles that its wires cross.
proc check_windows {paths margin tile} {
    set windows {}
    set xs {}
    set ys {}
    foreach path $paths {
        set previous {}
        foreach item [lindex $path 2] {
            if {[lindex $item 0] ne "point"} {
                continue
            }
            lassign $item - x y
            lappend xs $x
            lappend ys $y
            if {![llength $previous]} {
                set previous [list $x $y]
            }
            lassign $previous x0 y0
            for {set i [expr {(min($x0, $x) - $margin) / $tile}]} {$i <= (max($x0, $x) + $margin) / $tile} {incr i} {
                for {set j [expr {(min($y0, $y) - $margin) / $tile}]} {$j <= (max($y0, $y) + $margin) / $tile} {incr j} {
                    dict set windows [list [expr {$i * $tile}] [expr {$j * $tile}] [expr {($i + 1) * $tile}] \
                        [expr {($j + 1) * $tile}]] 1
                }
            }
            set previous [list $x $y]
        }
    }
    set extent [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    if {[box_area $extent] <= 2 * $tile * $tile} {
        return [list $extent]
    }
    return [dict keys $windows]
}

proc box_area {box} {
    lassign $box left bottom right top
    return [expr {($right - $left) * ($top - $bottom)}]
}

# Overlapping windows are joined while the joint window stays within the limit, since every call of
# the checker costs about 4 s however small its window.
proc merge_windows {windows limit} {
    set merged {}
    foreach window [lsort -unique $windows] {
        lassign $window left bottom right top
        set joined 0
        for {set i 0} {$i < [llength $merged]} {incr i} {
            lassign [lindex $merged $i] x1 y1 x2 y2
            if {$left > $x2 || $right < $x1 || $bottom > $y2 || $top < $y1} {
                continue
            }
            set union [list [expr {min($x1, $left)}] [expr {min($y1, $bottom)}] [expr {max($x2, $right)}] \
                [expr {max($y2, $top)}]]
            if {[box_area $union] <= $limit} {
                lset merged $i $union
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend merged $window
        }
    }
    return $merged
}

set window_margin 20000 ;# 20 um
set check_margin 1000 ;# 1 um
set check_tile 20000 ;# 20 um
set max_rounds 5
set spliced {}
set keepouts {}
set ::env(FLOW_ECO_SCRATCH) $scratch
set report [file join $scratch eco_route_drc.rpt]
set check_report [file join $scratch eco_check_drc.rpt]
set rounds 0
for {set round 1} {[dict size $pending]} {incr round} {
    set rounds $round
    # SCRATCH ROUTE
    # A marker that the scratch route cannot clear names held wiring that it may not move, typically
    # a wire across a new cell's pin. Those nets lose their wires too, and the round is repeated.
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
        $held_tiles $keepouts]
    puts "FLOW ECO round $round: [dict size $pending] nets to route, $held held, [dict size $kept] cells kept,\
        [llength $keepouts] keep-outs, DEF in [expr {[clock seconds] - $start}] s"
    file delete -force $report [file join $scratch eco_routed.def]
    set ::env(FLOW_ECO_STEP) route
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        [file join [file dirname [info script]] eco_patch.tcl] >@ stdout 2>@ stderr

    set channel [open $report]
    set sources [regexp -all -inline -line {srcs:.*$} [read $channel]]
    close $channel
    if {[llength $sources]} {
        set released {}
        foreach {- name} [regexp -all -inline {net:(\S+)} [join $sources]] {
            set key [string map {\\ {}} $name]
            if {[dict exists $signal_nets $key] && ![dict exists $pending $key]} {
                dict set released $key 1
            }
        }
        if {![dict size $released] || $round == $max_rounds} {
            file copy -force $report [file join $reports 5_3_eco_drc.rpt]
            error "FLOW ECO the scratch route left [llength $sources] violations, see $reports/5_3_eco_drc.rpt"
        }
        puts "FLOW ECO round $round left [llength $sources] violations, releasing [dict keys $released]"
        foreach key [dict keys $released] {
            set net [dict get $signal_nets $key]
            odb::dbWire_destroy [$net getWire]
            dict set pending $key $net
        }
        continue
    }

    # SPLICE
    # Each routed path goes into the database as the DEF reader would have built it.
    set encoder [odb::dbWireEncoder]
    set routed {}
    set check_boxes {}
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
        lappend check_boxes {*}[check_windows $paths $check_margin $check_tile]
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
    puts "FLOW ECO round $round spliced [dict size $routed] routed nets"
    foreach key [dict keys $pending] {
        if {![dict exists $routed $key]} {
            error "FLOW ECO net $key was not routed"
        }
    }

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
    set spliced [dict merge $spliced $routed]

    # DATABASE CHECK
    # The scratch route misses some corner-spacing markers between a routed net and another net. Each
    # one that was traced lay at the corner of a patch that the router had added, and the router puts
    # the same patch back when it routes the same nets again, even with both as regular nets. The
    # routed nets of each marker therefore go back to the router with the marker's box as a routing
    # blockage, and the other nets keep their wiring. A marker on one routed net alone is only
    # counted, because the scratch route held that net to every rule of its own and the checker gives
    # such markers on the routing stage's wiring too. Markers that name only unchanged wiring are
    # left to sign-off's routing check.
    set start [clock seconds]
    set check_boxes [merge_windows $check_boxes [expr {2 * $check_tile * $check_tile}]]
    set channel [open [file join $scratch eco_check_windows.txt] w]
    puts $channel [join $check_boxes "\n"]
    close $channel
    write_db [file join $scratch eco_check.odb]
    file delete -force $check_report
    set ::env(FLOW_ECO_STEP) check
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        [file join [file dirname [info script]] eco_patch.tcl] >@ stdout 2>@ stderr

    set channel [open $check_report]
    set text [read $channel]
    close $channel
    if {[regexp -all {(?n)^window } $text] != [llength $check_boxes]} {
        error "FLOW ECO the database check reported on fewer than [llength $check_boxes] windows"
    }
    set markers {}
    set unchanged {}
    set single {}
    foreach {- type sources box} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
        set names [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] {string map {\\ {}} $name}]
        set marker "$type: [join $names { and }] at $box"
        set touched 0
        foreach name $names {
            if {[dict exists $spliced $name]} {
                set touched 1
            }
        }
        if {$touched && [llength [lsort -unique $names]] > 1} {
            if {![regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $box -> \
                x1 y1 x2 y2 layer]} {
                error "FLOW ECO cannot read the marker box $box"
            }
            dict set markers $marker [list $names [list $layer [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] \
                [expr {round($x2 * 1000)}] [expr {round($y2 * 1000)}]]]
        } elseif {$touched} {
            dict set single $marker 1
        } else {
            dict set unchanged $marker 1
        }
    }
    puts "FLOW ECO round $round checked [llength $check_boxes] windows in [expr {[clock seconds] - $start}] s:\
        [dict size $markers] markers between a routed net and another, [dict size $single] on one routed net\
        alone, [dict size $unchanged] on unchanged wiring"
    foreach marker [dict keys $single] {
        puts "FLOW ECO   one net: $marker"
    }
    if {![dict size $markers]} {
        break
    }
    foreach marker [dict keys $markers] {
        puts "FLOW ECO   $marker"
    }
    if {$round == $max_rounds} {
        file copy -force $check_report [file join $reports 5_3_eco_drc.rpt]
        error "FLOW ECO [dict size $markers] markers remain between routed nets and others after $round rounds,\
            see $reports/5_3_eco_drc.rpt"
    }
    # A box of zero width or height is widened by 1 nm to each side, so that it has an area.
    dict for {marker found} $markers {
        lassign $found names box
        foreach name $names {
            if {[dict exists $spliced $name] && [[dict get $signal_nets $name] getWire] ne "NULL"} {
                odb::dbWire_destroy [[dict get $signal_nets $name] getWire]
            }
        }
        lassign $box layer left bottom right top
        if {$left == $right} {
            incr left -1
            incr right
        }
        if {$bottom == $top} {
            incr bottom -1
            incr top
        }
        lappend keepouts [list $layer $left $bottom $right $top]
    }
    set pending [unwired_nets $signal_nets]
    puts "FLOW ECO round $round sends [dict size $pending] nets back to the router: [dict keys $pending]"
}
puts "FLOW ECO [dict size $spliced] nets routed in $rounds rounds"

if {![design_is_routed]} {
    error "FLOW unrouted nets remain"
}
global_connect
write_stage 5_3_eco

# EXTRACTION
# Extraction drops the router's patches from the database, so it follows the write. Where repair
# changed nothing, the wiring is that of the routing stage and so is its SPEF.
set changes 0
foreach mode {func shift} {
    set channel [open [file join $reports 5_3_eco_$mode.changes]]
    incr changes [tcl::mathop::+ {*}[read $channel]]
    close $channel
}
if {$changes || [dict size $spliced]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef [file join $flow_build 5_3_eco.spef]
} else {
    file copy -force [file join $flow_build 5_2_detail_route.spef] [file join $flow_build 5_3_eco.spef]
    puts "FLOW ECO no net changed, 5_3_eco.spef is a copy of 5_2_detail_route.spef"
}
