source $::env(BWV_ROOT)/flow/setup.tcl
source [file join [file dirname [info script]] check_common.tcl]

set mode $::env(FLOW_MODE)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "REPORT one corner a session, not $corner"
}
if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)]} {
    error "REPORT the hand-off reports need the extracted SPEF of the final database"
}
open_timing $mode
set paths_file [file rootname $::env(CHECK_REPORT)]_paths.rpt

# The shift constraints hold scan_en at 1, and OpenSTA then passes no clock edge through a clock gate,
# so the registers behind the gates would go untimed. The case is lifted here, as in the clock tree
# report. The functional data paths into the scan muxes are then timed on scan_clk as well, as they
# are in a capture cycle.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    sta::worst_slack_cmd max
}

# PATH LINES
# The fakeram views are typical only, so a path that starts or ends at a macro is an estimate.
proc estimate_mark {path_end} {
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
        set instance [$pin instance]
        if {$instance ne "NULL" && [string match fakeram_* [get_property $instance ref_name]]} {
            return " (estimate: fakeram [get_full_name $instance], typical-only view)"
        }
    }
    return ""
}

proc path_line {path_end} {
    set clock [get_property $path_end endpoint_clock]
    set kind [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    if {[$path_end is_path_delay]} {
        set kind "path delay to $kind"
    }
    return "[get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]] ($kind)"
}

note "hand-off timing, $mode mode, $corner corner, with the constraints' derates and uncertainty, in ps"
if {$mode eq "shift"} {
    note "scan_en is left free, so the registers behind clock gates and the functional paths into the scan muxes are timed on scan_clk. The shift constraints give scan_en no input delay, so its own paths are not timed."
}

# SETUP AND HOLD
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set violations [sta::endpoint_violation_count $side]
    check [expr {$worst >= 0}] "$check: worst slack [picoseconds $worst], total negative [picoseconds $total], $violations endpoints violated"
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        note "  $check group worst [format %.1f $slack]: [path_line $path_end][estimate_mark $path_end]"
    }
}

# PORT BUDGETS
# Each interface of a mode gets the worst setup and hold slack over all its ports.
set interfaces [dict get {
    func {
        "fronthaul inputs"   {ing_tdata[*] ing_tkeep[*] ing_tlast ing_tuser ing_tvalid res_tready}
        "fronthaul outputs"  {ing_tready res_tdata[*] res_tkeep[*] res_tlast res_tvalid}
        "tap lane 0 inputs"  {tap0_word[*] tap0_valid}
        "tap lane 1 inputs"  {tap1_word[*] tap1_valid}
        "capture inputs"     {cap_in[*]}
        "capture outputs"    {cap_out[*]}
    }
    shift {
        "scan inputs"        {scan_in[*]}
        "scan outputs"       {scan_out[*]}
        "functional inputs"  {ing_tdata[*] ing_tkeep[*] ing_tlast ing_tuser ing_tvalid res_tready tap0_word[*] tap0_valid tap1_word[*] tap1_valid cap_in[*]}
        "functional outputs" {ing_tready res_tdata[*] res_tkeep[*] res_tlast res_tvalid cap_out[*]}
    }
} $mode]
dict for {interface patterns} $interfaces {
    set ports [get_ports $patterns]
    set direction [expr {[string match *inputs $interface] ? "-from" : "-to"}]
    foreach {side check} {max setup min hold} {
        set path_ends [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $path_ends]} {
            check 0 "$interface, $check: no constrained path at [llength $ports] ports"
            continue
        }
        set path_end [lindex $path_ends 0]
        set slack [get_property $path_end slack]
        check [expr {$slack >= 0}] "$interface ([llength $ports] ports), $check slack [format %.1f $slack]: [path_line $path_end][estimate_mark $path_end]"
    }
}

# SRAM PATHS
# Every figure here rests on the fakeram views, so each is marked as an estimate.
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [$inst getName]
    }
}
set macros [get_cells $macro_names]
foreach {direction label} {-from "launched by" -to "captured by"} {
    foreach {side check} {max setup min hold} {
        set path_ends [find_timing_paths $direction $macros -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $path_ends]} {
            check 0 "paths $label the [llength $macro_names] macros, $check: none found"
            continue
        }
        set path_end [lindex $path_ends 0]
        set slack [get_property $path_end slack]
        check [expr {$slack >= 0}] "paths $label the [llength $macro_names] macros, $check slack [format %.1f $slack] (estimate): [path_line $path_end]"
    }
}

# WORST PATHS
set channel [open $paths_file w]
puts $channel "Worst paths of each group, $mode mode, $corner corner. A path that starts or ends at a fakeram macro\
    rests on its typical-only view and is an estimate."
close $channel
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $paths_file
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $paths_file
note "worst paths in $paths_file"
finish
