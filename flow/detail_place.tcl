source [file join [file dirname [info script]] setup.tcl]

read_db $flow_build/3_2_scan_stitch.odb
read_mode_constraints func
# Repair keeps to the cells that synthesis may use, and may also size the scan flops.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
source $::env(FASTROUTE_TCL)
estimate_parasitics -placement

# PORT BUFFERS
# Input and output buffers land beside their pins, so the capture bus buffers sit in the outer channels.
buffer_ports -inputs -outputs

set block [ord::get_db_block]

# SCAN MODE TREE
# scan_mode is held constant in both modes, so neither buffer_ports nor repair_design buffers it, and its
# single net from the south pin to the north clock muxes reached 481 ps of slew. It gets a tree of its own:
# a buffer at the pin, a buffer beside each group of loads, and repeaters on long branches.
set mode_buffer BUFx4f_ASAP7_75t_L
set mode_spacing 60.0
set mode_port [$block findBTerm scan_mode]
set dbu [$block getDbUnitsPerMicron]
set groups {}
foreach iterm [[$mode_port getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set found -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] group_x group_y
        if {abs($group_x - $x) + abs($group_y - $y) < 20} {
            set found $index
            break
        }
    }
    if {$found < 0} {
        lappend groups [list $x $y [list $pin]]
    } else {
        lassign [lindex $groups $found] group_x group_y pins
        lset groups $found [list $group_x $group_y [concat $pins [list $pin]]]
    }
}
set box [[lindex [$mode_port getBPins] 0] getBBox]
set root_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set root_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set root [insert_buffer -net scan_mode -buffer_cell $mode_buffer -location [list $root_x $root_y] \
    -buffer_name scan_mode_root -net_name scan_mode_tree]
puts "FLOW scan_mode root [get_full_name $root]"
set group_index 0
foreach group $groups {
    lassign $group x y pins
    set leaf [insert_buffer -buffer_cell $mode_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name scan_mode_leaf_$group_index -net_name scan_mode_leaf_$group_index]
    set load [get_pins [get_full_name $leaf]/A]
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set repeaters [expr {int(ceil($distance / $mode_spacing)) - 1}]
    for {set step $repeaters} {$step >= 1} {incr step -1} {
        set fraction [expr {double($step) / ($repeaters + 1)}]
        set repeater [insert_buffer -buffer_cell $mode_buffer -load_pins $load \
            -location [list [expr {$root_x + ($x - $root_x) * $fraction}] [expr {$root_y + ($y - $root_y) * $fraction}]] \
            -buffer_name scan_mode_repeater_${group_index}_$step -net_name scan_mode_repeater_${group_index}_$step]
        set load [get_pins [get_full_name $repeater]/A]
    }
    puts "FLOW scan_mode group $group_index at ([format %.1f $x], [format %.1f $y]) um: [llength $pins] loads, $repeaters repeaters"
    incr group_index
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, about 19,000 pins. Left to repair_design as one net it
# took most of this stage, because every split estimated the remaining net's Steiner tree afresh, and
# insert_buffer does the same. The tree is therefore built in the database, from the leaves up: the
# loads are halved along the longer side of their area until each group has at most 32, and each group
# gets a buffer at its centre.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_loads [lrange $sorted $half end] $limit]]
}

set enable_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set enable_fanout 32
set enable_input [lindex [[[$block findBTerm scan_en] getNet] getITerms] 0]
set enable_net [[[$enable_input getInst] findITerm Y] getNet]
set level 0
while {[llength [$enable_net getITerms]] > $enable_fanout + 1} {
    set loads {}
    foreach iterm [$enable_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    set groups [split_loads $loads $enable_fanout]
    set index 0
    foreach group $groups {
        set x [expr "([join [lmap load $group {lindex $load 0}] +]) / [llength $group]"]
        set y [expr "([join [lmap load $group {lindex $load 1}] +]) / [llength $group]"]
        set buffer [odb::dbInst_create $block $enable_buffer scan_enable_buffer_${level}_$index]
        set net [odb::dbNet_create $block scan_enable_${level}_$index]
        [$buffer findITerm A] connect $enable_net
        [$buffer findITerm Y] connect $net
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    puts "FLOW scan_en level $level: [llength $loads] loads in $index groups"
    incr level
}
estimate_parasitics -placement

# REPAIR
# The fanout bound makes repair buffer any other wide net too. The bound lives here, not in the
# sign-off SDC.
set_max_fanout 32 [current_design]
repair_design
estimate_parasitics -placement
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Port buffers and repair add cells, whose supply pins are tied here.
global_connect
write_stage 3_3_detail_place
