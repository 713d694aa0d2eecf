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

# CLOCK GATES
# With the clock gates on the tree, the builder put them on a tree of their own and held every other
# register back to match their branch: two delay buffers and 71 ps before the core registers in route-09.
# The core and lane gates come off for the build, and the builder makes a tree below each gate. Each group of
# core gates then goes back on the register tree through buffers of its own, at the level that brings its
# registers to the middle of the others, and the lane gates go on their root net. A group is eight rows of
# a FIFO, or one gate on its own.
set gate_groups {}
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]

    # The placer left the ingress FIFO's gates together, up to 89 um from their rows, and each gate drove
    # that wire to its tree (98 ps at SS). Every gate moves to the centre of its registers.
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED

    # fh_clk keeps its gates on the tree, because 3,008 of its 3,845 registers are gated and its ungated
    # tree is too shallow to feed them at the middle of its arrivals.
    if {[string match u_ingress_fifo/* [$inst getName]]} {
        continue
    }
    set register_pins {}
    foreach sink [$net getITerms] {
        if {[[$sink getMTerm] getName] eq "CLK" && [[[$sink getInst] getMaster] isSequential]
            && ![string match ICG* [[[$sink getInst] getMaster] getName]]} {
            lappend register_pins $sink
        }
    }
    if {![llength $register_pins]} {
        error "FLOW [$inst getName] shares its clock net with no register"
    }
    if {[regexp {^(.*)/g_row\\?\[([0-9]+)\\?\]\.u_gate/u_cell$} [$inst getName] found fifo row]} {
        set group $fifo/rows_[expr {$row / 8}]
    } else {
        regsub {/u_cell$} [$inst getName] {} group
    }
    dict lappend gate_groups $group [list $clock_pin $register_pins]
    lappend gated_nets [[$inst findITerm GCLK] getNet]
    $clock_pin disconnect
}

# The fh registers of the result FIFO's read side and the result output stand east of the centre line, far
# from the rest of fh_clk, and the builder reached their leaves through 109 um of wire (78 ps at SS). They get
# a tap of their own, which is built and fed like a group of gates.
set fh_root [[[$block findInst u_fh_clk_mux/_4_] findITerm Y] getNet]
set east_pins {}
set west_pins {}
set fh_centre_x [[[$block findInst u_cmp/u_table/u_macro] getBBox] xMax]
foreach iterm [$fh_root getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]
        || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$x > $fh_centre_x} {
        lappend east_pins $iterm
    } else {
        lappend west_pins $iterm
    }
}
set sum_x 0
set sum_y 0
foreach iterm $east_pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
}
set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clkbuf_tap_fh_east]
$tap setLocation [expr {$sum_x / [llength $east_pins]}] [expr {$sum_y / [llength $east_pins]}]
$tap setPlacementStatus PLACED
set tap_net [odb::dbNet_create $block clknet_tap_fh_east]
$tap_net setSigType CLOCK
[$tap findITerm Y] connect $tap_net
foreach iterm $east_pins {
    $iterm disconnect
    $iterm connect $tap_net
}
dict lappend gate_groups fh_east [list [$tap findITerm A] $west_pins]
lappend gated_nets $tap_net
puts "FLOW [llength $east_pins] fh_clk registers east of x [expr {$fh_centre_x / 1000.0}] um on a tap of their own"
puts "FLOW [llength $gated_nets] clock gates and taps in [dict size $gate_groups] groups taken off for the tree build"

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

# ROOT BUFFERS
# The builder puts its first buffer at the centre of the sinks, so the AO21x2 at the mux output drove 33 to
# 100 um of wire (61 ps at SS for core_clk). Each mux drives a BUFx24 beside it instead.
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set root_nets {}
foreach domain {core fh lane0 lane1} {
    set mux_output [[$block findInst u_${domain}_clk_mux/_4_] findITerm Y]
    set net [$mux_output getNet]
    set root [odb::dbInst_create $block $root_master clkbuf_root_$domain]
    set root_net [odb::dbNet_create $block clknet_root_$domain]
    $root_net setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $root_net
        }
    }
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $root_net
    lassign [[$mux_output getInst] getLocation] x y
    $root setLocation $x [expr {$y < [$core_area yMin] + 3 * $row_height ? $y + $row_height : $y - $row_height}]
    $root setPlacementStatus LOCKED
    lappend muxes $root
    lappend root_nets $root_net
}

# SCAN CLOCK ROOT
# The scan_clk port's BUFx2 drove the wire to all four scan gates, and in shift mode the core registers came
# about 90 ps after their functional arrival. A BUFx24 under the pin drives the other domains' gates, and the
# shift balance hangs its chains on that buffer's net. The core's gate stands beside the pin and stays on the
# port net, which spares the core registers the root buffer in shift mode.
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set scan_root [odb::dbInst_create $block $root_master clkbuf_root_scan]
set scan_root_net [odb::dbNet_create $block clknet_root_scan]
foreach iterm [$scan_net getITerms] {
    if {[string match u_core_clk_mux/* [[$iterm getInst] getName]]} {
        continue
    }
    $iterm disconnect
    $iterm connect $scan_root_net
}
[$scan_root findITerm A] connect $scan_net
[$scan_root findITerm Y] connect $scan_root_net
set box [$scan_port getBBox]
$scan_root setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core_area yMax] - 4 * $row_height}]
$scan_root setPlacementStatus LOCKED
lappend muxes $scan_root

# TREE
# SLVT clock buffers take 16 to 28 ps a loaded stage at SS where LVT took 23 to 32 ps. The tree builder's own
# clustering is kept, because wider sink clusters gave core_clk more skew. The builder finds its nets from the
# clocks, and a gated net off the tree carries none, so each gets a clock of its own for the build only.
# Naming the nets with -clk_nets left the lane gates' nets without trees, and a second call of the builder
# stops with CTS-0065.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
unset_dont_use [get_lib_cells [lmap cell [concat $clock_buffers BUFx24_ASAP7_75t_SL] {string cat */ $cell}]]
set gate_clocks {}
foreach net $gated_nets {
    set name gated_[llength $gate_clocks]
    create_clock -name $name -period [get_property [get_clocks core_clk] period] \
        [get_pins [[$net getFirstOutput] getName /]]
    lappend gate_clocks $name
}
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -repair_clock_nets
foreach name $gate_clocks {
    delete_clock [get_clocks $name]
}

foreach inst $muxes {
    $inst setPlacementStatus PLACED
}

# PLANNED TOP
# The builder's H-tree spent five buffers between the core root and its third branch level, 109 ps at SS on
# the placement estimate. Above the eight buffers of the third branch level its buffers are replaced by two
# levels of BUFx24: one at the centre of the eight, and one at the centre of each half's four. The builder's
# clustering below the third level is kept.
proc buffer_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}
set top_root [$block findNet clknet_root_core]
set level_buffers [buffer_loads $top_root]
set replaced {}
set branch_levels 0
while {$branch_levels < 3} {
    set next {}
    foreach buffer $level_buffers {
        set loads [buffer_loads [[$buffer findITerm Y] getNet]]
        lappend replaced $buffer
        if {[llength $loads] > 1} {
            set next [concat $next $loads]
        } else {
            lappend next {*}$loads
        }
    }
    set branch_levels [expr {$branch_levels + ([llength $next] > [llength $level_buffers])}]
    set level_buffers $next
}
set taps $level_buffers
if {[llength $taps] != 8} {
    error "FLOW found [llength $taps] buffers at the third branch level of core_clk, expected 8"
}
foreach tap $taps {
    [$tap findITerm A] disconnect
}
set replaced_nets {}
foreach buffer $replaced {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            error "FLOW [$buffer getName] above the third branch level drives [$iterm getName]"
        }
    }
    lappend replaced_nets $net
}
foreach buffer $replaced {
    odb::dbInst_destroy $buffer
}
foreach net $replaced_nets {
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "FLOW [llength $replaced] buffers above the third branch level of core_clk removed"

set top_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
proc top_buffer {name points input_net} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set inst [odb::dbInst_create $::block $::top_master $name]
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $input_net
    return $net
}
set tap_points {}
foreach tap $taps {
    lappend tap_points [$tap getLocation]
}
set centre_net [top_buffer clkbuf_top_core_centre $tap_points $top_root]
set centre_x [lindex [[[$centre_net getFirstOutput] getInst] getLocation] 0]
foreach side {west east} {
    set side_taps {}
    foreach tap $taps {
        if {([lindex [$tap getLocation] 0] < $centre_x) == ($side eq "west")} {
            lappend side_taps $tap
        }
    }
    set arm_net [top_buffer clkbuf_top_core_$side [lmap tap $side_taps {$tap getLocation}] $centre_net]
    foreach tap $side_taps {
        [$tap findITerm A] connect $arm_net
    }
    puts "FLOW core_clk $side arm drives [llength $side_taps] taps"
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

# GATE BUFFERS
# Each group of core gates gets a BUFx12f at the group and a head on its feed, which is the leaf input of
# the register nearest the group or any level above it up to the root. A single gate is a group too: with
# its BUFx12f moved beside its feed, the lane 1 gate was driven over 151.7 um (112 ps of slew at SS).
# The registers behind a gate follow it by the gate and a tree of their own.
proc tree_sinks {net {through_gates 0}} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master] || ($through_gates && [string match ICG* $master])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$inst getMaster] isSequential]} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# A head drives up to 140 um from its feed, so it is a BUFx24.
set group_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set gate_buffers {}
dict for {group entries} $gate_groups {
    set sum_x 0.0
    set sum_y 0.0
    set gated_sinks {}
    foreach entry $entries {
        set clock_pin [lindex $entry 0]
        lassign [$clock_pin getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set gated_sinks [concat $gated_sinks [tree_sinks [[[$clock_pin getInst] getFirstOutput] getNet]]]
    }
    set group_x [expr {int($sum_x / [llength $entries])}]
    set group_y [expr {int($sum_y / [llength $entries])}]
    set register_pins [lindex $entries 0 1]
    set best_distance {}
    foreach register_pin $register_pins {
        lassign [[$register_pin getInst] getLocation] x y
        set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best_distance $distance
            set best_net [$register_pin getNet]
        }
    }
    # A lane's gates stand near its mux, and nearly all its registers are gated, so the gates hang on the
    # lane's root net directly.
    if {[regexp {^u_tap([01])/} $group found lane]} {
        foreach entry $entries {
            [lindex $entry 0] connect [[[$block findInst clkbuf_root_lane$lane] findITerm Y] getNet]
        }
        continue
    }
    regsub -all {[][/.]} $group _ stem
    set driver [odb::dbInst_create $block $copy_master clkbuf_gate_$stem]
    set net [odb::dbNet_create $block clknet_gate_$stem]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }
    $driver setLocation $group_x $group_y
    $driver setPlacementStatus PLACED
    set buffer [odb::dbInst_create $block $group_master clkbuf_gate_head_$stem]
    set head_net [odb::dbNet_create $block clknet_gate_head_$stem]
    $head_net setSigType CLOCK
    [$buffer findITerm Y] connect $head_net
    [$driver findITerm A] connect $head_net
    $buffer setPlacementStatus PLACED
    set leaf [[$best_net getFirstOutput] getInst]
    set feeds {}
    set feed [[$leaf findITerm A] getNet]
    while {[llength $feeds] < 12} {
        lappend feeds $feed
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set feed [[[$driver getInst] findITerm A] getNet]
    }
    if {$group eq "fh_east"} {
        set register_names [tree_sinks [[[$block findInst clkbuf_root_fh] findITerm Y] getNet] 1]
    } else {
        set register_names [lmap pin $register_pins {get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]}]
    }
    lappend gate_buffers [list $group $buffer $feeds $gated_sinks $register_names [list $group_x $group_y]]
}

# TIMING WITH THE TREE
# The port budgets refer to the mean register arrival, which exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Each copy is tried on every feed level, and keeps the one whose macro arrival at SS lies nearest the middle
# of the core registers' arrivals.
# A head that stood beside its feed's driver put the core centre's BUFx24 and the result FIFO's heads in
# adjacent rows at one point, all switching every cycle. Heads placed a quarter of the way to their groups
# loaded the shared top nets with that wire and held every ungated core register back by 32 ps. A gate head
# therefore stands 5 um from the driver towards its group, and further out by 4 um steps until no other head
# stands within 4 um of it.
proc connect_copy {buffer net {target {}}} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    if {$target eq {}} {
        $buffer setLocation $x [expr {$y + $::row_height}]
        return
    }
    lassign $target target_x target_y
    set length [expr {max(1.0, hypot($target_x - $x, $target_y - $y))}]
    set step [ord::microns_to_dbu 4.0]
    set radius [ord::microns_to_dbu 5.0]
    while {1} {
        set head_x [expr {int($x + $radius * ($target_x - $x) / $length)}]
        set head_y [expr {int($y + $radius * ($target_y - $y) / $length)}]
        set clear 1
        foreach other $::placed_heads {
            if {$other ne $buffer} {
                lassign [$other getLocation] other_x other_y
                if {hypot($other_x - $head_x, $other_y - $head_y) < $step} {
                    set clear 0
                    break
                }
            }
        }
        if {$clear || $radius >= $length} {
            break
        }
        set radius [expr {$radius + $step}]
    }
    $buffer setLocation $head_x $head_y
    if {[lsearch -exact $::placed_heads $buffer] < 0} {
        lappend ::placed_heads $buffer
    }
}
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
proc middle_arrival {pins} {
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    return [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2}]
}
set gate_arrivals {}
foreach level {0 1 2 3 4 5 6 7 8 9 10 11} {
    set ::placed_heads {}
    foreach gate $gate_buffers {
        lassign $gate group buffer feeds gated_sinks register_names target
        connect_copy $buffer [lindex $feeds [expr {min($level, [llength $feeds] - 1)}]] $target
    }
    estimate_parasitics -placement
    foreach gate $gate_buffers {
        lassign $gate group buffer feeds gated_sinks register_names
        dict set gate_arrivals $group $level [list [mean_arrival $gated_sinks] [middle_arrival $register_names]]
    }
}
set ::placed_heads {}
foreach gate $gate_buffers {
    lassign $gate group buffer feeds gated_sinks register_names target
    set best_level 0
    set best_error {}
    dict for {level figures} [dict get $gate_arrivals $group] {
        lassign $figures mean middle
        if {$best_error eq {} || abs($mean - $middle) < $best_error} {
            set best_level $level
            set best_error [expr {abs($mean - $middle)}]
        }
    }
    connect_copy $buffer [lindex $feeds [expr {min($best_level, [llength $feeds] - 1)}]] $target
    lassign [dict get $gate_arrivals $group $best_level] mean middle
    puts [format "FLOW gates %s from %s, %d levels above the leaf, mean %.1f ps against %.1f ps" $group \
        [$buffer getName] $best_level $mean $middle]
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

# IR DROP POINT
# route-09's worst VSS drop (2.77% against 3%) was at a lane 0 gated-tree buffer at (208.8, 65.3) um, inside a
# span of the grid. Clock buffers within 2 um of that point move 4 um north, out of it.
set drop_x [ord::microns_to_dbu 208.8]
set drop_y [ord::microns_to_dbu 65.3]
set moved 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $drop_x) < [ord::microns_to_dbu 2.0] && abs($y - $drop_y) < [ord::microns_to_dbu 2.0]} {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + [ord::microns_to_dbu 4.0]}]
        incr moved
    }
}
puts "FLOW $moved clock buffers moved off route-09's worst VSS point"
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
