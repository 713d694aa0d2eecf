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

# TREE
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

# Each macro joins the leaf net of the register nearest its clock pin among those that shared its net.
foreach entry $macro_clocks {
    lassign $entry clock_pin register_pins
    lassign [$clock_pin getAvgXY] found macro_x macro_y
    set best_distance {}
    set best_net NULL
    foreach register_pin $register_pins {
        lassign [[$register_pin getInst] getLocation] x y
        set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best_distance $distance
            set best_net [$register_pin getNet]
        }
    }
    $clock_pin connect $best_net
    puts "FLOW [[$clock_pin getInst] getName] clock on [$best_net getName]"
}

# TIMING WITH THE TREE
# The port budgets refer to the mean register arrival, which exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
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

write_stage 4_1_cts
