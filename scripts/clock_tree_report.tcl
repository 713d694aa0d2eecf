source $::env(BWV_ROOT)/flow/setup.tcl
source [file join [file dirname [info script]] check_common.tcl]

set mode $::env(FLOW_MODE)
set domains [dict get {func {core_clk fh_clk lane0_clk lane1_clk} shift scan_clk} $mode]
open_timing $mode

# The shift constraints hold scan_en at 1, and OpenSTA then passes no clock edge through a clock gate,
# so every register behind a gate would show no arrival. The case is lifted for this measurement
# only. It changes no clock arc, because scan_en selects scan data and opens the gates.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    sta::worst_slack_cmd max
}

note "late (max) arrivals of each sink's active clock edge from the clock port, with the constraints' derates, at every corner"

# SINKS
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] 0
    }
}
set arrivals {}
set macro_count {}
set unclocked {}
set edgeless {}
set sinks [all_registers -clock_pins]
foreach pin $sinks {
    set name [get_full_name $pin]
    set edge [active_edge $pin]
    if {$edge eq ""} {
        lappend edgeless $name
        continue
    }
    set instance [get_full_name [$pin instance]]
    set reached 0
    dict for {clock corners} [clock_arrivals $pin $edge] {
        if {$clock ni $domains} {
            continue
        }
        set reached 1
        if {[dict exists $macros $instance]} {
            dict set macros $instance 1
            dict incr macro_count $clock
        }
        dict for {corner time} $corners {
            dict lappend arrivals [list $clock $corner] [list $time $name]
        }
    }
    if {!$reached} {
        lappend unclocked $name
    }
}

# INSERTION AND SKEW
set insertion_limit 350
set skew_limit 80
foreach clock $domains {
    foreach corner $::env(CORNERS) {
        set key [list $clock $corner]
        if {![dict exists $arrivals $key]} {
            check 0 "$clock, $corner corner: reaches no register or macro clock pin"
            continue
        }
        set sorted [lsort -real -index 0 [dict get $arrivals $key]]
        lassign [lindex $sorted 0] earliest earliest_pin
        lassign [lindex $sorted end] latest latest_pin
        set skew [expr {$latest - $earliest}]
        set macro_sinks [expr {[dict exists $macro_count $clock] ? [dict get $macro_count $clock] : 0}]
        check [expr {$latest * 1e12 <= $insertion_limit}] \
            "$clock, $corner corner: insertion [picoseconds $latest] ps (latest late arrival, at $latest_pin), limit $insertion_limit ps"
        check [expr {$skew * 1e12 <= $skew_limit}] \
            "$clock, $corner corner: skew [picoseconds $skew] ps (max - min late arrival over [llength $sorted] sinks, $macro_sinks of them macro clock pins, earliest at $earliest_pin), limit $skew_limit ps"
    }
}

# COVERAGE
set missing_macros [dict keys [dict filter $macros value 0]]
set reached [expr {[llength $sinks] - [llength $unclocked] - [llength $edgeless]}]
check [expr {![llength $unclocked]}] \
    "$reached of [llength $sinks] register and macro clock pins reached by [join $domains {, }][first_names $unclocked]"
check [expr {![llength $edgeless]}] \
    "[llength $edgeless] sinks without a clock-to-output arc[first_names $edgeless]"
check [expr {![llength $missing_macros]}] \
    "[expr {[dict size $macros] - [llength $missing_macros]}] of [dict size $macros] macro clock pins among the sinks[first_names $missing_macros]"
finish
