source [file join [file dirname [info script]] setup.tcl]

read_db $flow_build/3_3_detail_place.odb
read_mode_constraints func
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# CLOCK WIRES
# Clock nets are routed from M4 up, and M5 has under half the platform's blended clock resistance.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the registers
# around them. Their clock pins come off for the build and go onto the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    set register_pins {}
    foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {![$master isBlock] && [[$sink getMTerm] getName] eq "CLK"} {
            lappend register_pins $sink
        }
    }
    if {![llength $register_pins]} {
        error "FLOW [$inst getName] shares its clock net with no register"
    }
    lappend macro_clocks [list $clock_pin $register_pins]
    $clock_pin disconnect
}
puts "FLOW [llength $macro_clocks] macro clock pins taken off for the tree build"

# CLOCK MUXES
# The tree builder moves the cell that drives a clock root to the root's location, which left each lane mux
# about 20 um from its pin (645 ps of slew in route-03) and the core mux at the die centre, 100 um of
# unbuffered port wire from its pin (72 ps at SS). Every mux, with its scan_clk gate, goes beside its pin and
# stays LOCKED through the tree build.
set core_area [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set muxes {}
foreach domain {core fh lane0 lane1} {
    set box [[$block findBTerm ${domain}_clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] <= [$core_area yMin]} {
        set y [expr {[$core_area yMin] + 2 * $row_height}]
    } else {
        set y [expr {[$core_area yMax] - 3 * $row_height}]
    }
    foreach inst [$block getInsts] {
        if {[string match u_${domain}_clk_mux/* [$inst getName]]} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend muxes $inst
        }
    }
}
if {[llength $muxes] != 12} {
    error "FLOW found [llength $muxes] clock mux cells, expected 12"
}
detailed_placement
foreach inst $muxes {
    $inst setPlacementStatus LOCKED
}

# TREE
# SLVT clock buffers take 16 to 28 ps a loaded stage at SS where LVT took 23 to 32 ps. The tree builder's own
# clustering is kept, because wider sink clusters gave core_clk more skew.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
unset_dont_use [get_lib_cells [lmap cell $clock_buffers {string cat */ $cell}]]
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -repair_clock_nets

foreach inst $muxes {
    $inst setPlacementStatus PLACED
}

# MACRO CLOCK COPIES
# Each macro gets a BUFx12f beside its pin on the channel side, driven by a second BUFx12f that stands beside
# the driver of its feed. The feed is the input of the leaf buffer that drives the register nearest the pin,
# or one of the three levels above that leaf. A top grid macro's pin lies 70 to 120 um from that leaf, and
# with that wire on the feed the registers of the same net came up to 23 ps later.
set copy_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set macro_copies {}
foreach entry $macro_clocks {
    lassign $entry clock_pin register_pins
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set best_distance {}
    set best_net NULL
    foreach register_pin $register_pins {
        lassign [[$register_pin getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best_distance $distance
            set best_net [$register_pin getNet]
        }
    }
    set macro [$clock_pin getInst]
    set leaf [[$best_net getFirstOutput] getInst]
    regsub -all {[][/]} [$macro getName] _ stem
    set buffer [odb::dbInst_create $block $copy_master clkbuf_macro_$stem]
    set net [odb::dbNet_create $block clknet_macro_$stem]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    set box [$macro getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set buffer_x [expr {int($pin_x) - 3000}]
    } else {
        set buffer_x [expr {int($pin_x) + 1000}]
    }
    $buffer setLocation $buffer_x [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    set head [odb::dbInst_create $block $copy_master clkbuf_macro_head_$stem]
    set head_net [odb::dbNet_create $block clknet_macro_head_$stem]
    $head_net setSigType CLOCK
    [$head findITerm Y] connect $head_net
    [$buffer findITerm A] connect $head_net
    $head setPlacementStatus PLACED

    # The leaf's input net and up to three tree levels above it.
    set feeds {}
    set feed [[$leaf findITerm A] getNet]
    while {[llength $feeds] < 4} {
        lappend feeds $feed
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set feed [[[$driver getInst] findITerm A] getNet]
    }
    lappend macro_copies [list [$macro getName]/clk $head $feeds]
}

# TIMING WITH THE TREE
# The port budgets refer to the mean register arrival, which exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Each copy is tried on every feed level, and keeps the one whose macro arrival at SS lies nearest the middle
# of the core registers' arrivals.
proc connect_copy {buffer net} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    $buffer setLocation $x [expr {$y + $::row_height}]
}
set macro_arrivals {}
foreach level {0 1 2 3} {
    foreach copy $macro_copies {
        lassign $copy pin buffer feeds
        connect_copy $buffer [lindex $feeds [expr {min($level, [llength $feeds] - 1)}]]
    }
    estimate_parasitics -placement
    foreach copy $macro_copies {
        dict set macro_arrivals [lindex $copy 0] $level [get_property [get_pins [lindex $copy 0]] arrival_max_rise]
    }
}
set register_arrivals {}
foreach pin [all_registers -clock_pins -clock core_clk] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend register_arrivals [get_property $pin arrival_max_rise]
    }
}
set register_arrivals [lsort -real $register_arrivals]
set middle [expr {([lindex $register_arrivals 0] + [lindex $register_arrivals end]) / 2}]
foreach copy $macro_copies {
    lassign $copy pin buffer feeds
    set best_level 0
    dict for {level arrival} [dict get $macro_arrivals $pin] {
        if {abs($arrival - $middle) < abs([dict get $macro_arrivals $pin $best_level] - $middle)} {
            set best_level $level
        }
    }
    connect_copy $buffer [lindex $feeds [expr {min($best_level, [llength $feeds] - 1)}]]
    puts [format "FLOW %s clock from %s, %d levels above its leaf, %.1f ps against %.1f ps" $pin \
        [$buffer getName] $best_level [dict get $macro_arrivals $pin $best_level] $middle]
}
estimate_parasitics -placement

# LEAF SLEW
# Routed, a few FIFO row leaves reached 62 ps of clock slew at TT against a limit of 60. A leaf driver whose
# registers see over 65 ps at the slow corner on this estimate gets the strongest clock buffer.
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set resized {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > 65} {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$inst getMaster] ne $strong} {
            $inst swapMaster $strong
            dict set resized [$inst getName] 1
        }
    }
}
puts "FLOW [dict size $resized] leaf buffers sized up to [$strong getName]"

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Hold is repaired after the scan chains are reordered, because most hold buffers pad shift paths.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# The tree and repair add cells, whose supply pins are tied here.
global_connect
write_stage 4_1_cts
