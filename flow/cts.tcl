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

# LANE CLOCK MUXES
# Placement left each lane clock mux about 20 um from its pin, and the pin's unbuffered wire then reached
# 645 ps of slew. Each lane mux, with its scan_clk gate, goes beside its pin and stays LOCKED through the
# tree build, because the tree builder moves the cell that drives a clock root to the root's location.
# The core and fh muxes are left there, at the centres of their trees.
set core_area [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lane_muxes {}
foreach domain {lane0 lane1} {
    set box [[$block findBTerm ${domain}_clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$core_area yMin] + 2 * $row_height}]
    foreach inst [$block getInsts] {
        if {[string match u_${domain}_clk_mux/* [$inst getName]]} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend lane_muxes $inst
        }
    }
}
if {[llength $lane_muxes] != 6} {
    error "FLOW found [llength $lane_muxes] lane clock mux cells, expected 6"
}
detailed_placement
foreach inst $lane_muxes {
    $inst setPlacementStatus LOCKED
}

# TREE
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

foreach inst $lane_muxes {
    $inst setPlacementStatus PLACED
}

# Each macro gets its own copy of the leaf buffer that drives the register nearest its clock pin among
# those that shared its net, fed from that buffer's input and placed beside the pin on the channel side.
# A macro clock pin loads 25 fF, so hung on a shared leaf it came up to 150 ps after the registers.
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
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$stem]
    set net [odb::dbNet_create $block clknet_macro_$stem]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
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
    puts "FLOW [$macro getName] clock from [$buffer getName], a copy of [$leaf getName]"
}

# TIMING WITH THE TREE
# The port budgets refer to the mean register arrival, which exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# LEAF SLEW
# Routed, a few FIFO row leaves reached 62 ps of clock slew at TT against a limit of 60. A leaf driver whose
# registers see over 65 ps at the slow corner on this estimate gets the strongest clock buffer.
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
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
# The fakeram inputs need 50 ps of hold at both corners; the margin covers the estimate before routing.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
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
