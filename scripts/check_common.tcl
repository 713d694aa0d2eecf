set failures 0
set report_channel ""
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set report_channel [open $::env(CHECK_REPORT) w]
}

# RESULT LINES
proc note {text} {
    puts $text
    if {$::report_channel ne ""} {
        puts $::report_channel $text
        flush $::report_channel
    }
}

proc check {ok text} {
    if {$ok} {
        note "PASS $text"
    } else {
        note "FAIL $text"
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        note FAIL
        exit 1
    }
    note PASS
    exit 0
}

proc first_names {names} {
    return [expr {[llength $names] ? ": [lrange $names 0 4]" : ""}]
}

proc picoseconds {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# DATABASE AND PARASITICS
# The clocks are always propagated here. On a database without a tree the figures then show the
# unbuffered clock nets, which fail the limits, instead of ideal arrivals of zero that would pass.
proc open_timing {mode} {
    set database $::env(FLOW_DATABASE)
    read_db $database
    set ::clock_tree_built 1
    read_mode_constraints $mode
    set_propagated_clock [all_clocks]
    set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
    if {$spef ne ""} {
        # Without -corner the file reaches the first corner only, and the fast corner would have no wires.
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
        set parasitics "SPEF $spef"
    } elseif {[grt::have_routes]} {
        estimate_parasitics -global_routing
        set parasitics "global routing estimate"
    } else {
        # The flow builds the clock nets for M5, where the platform's blended estimate is 51 ohm/um.
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
    sta::worst_slack_cmd max
    note "database $database, mode $mode, parasitics: $parasitics"
}

# CLOCK ARRIVALS
# The edge of the clock pin that launches data, from the cell's clock-to-output arc.
proc active_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    set found ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set found [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $found
}

# Late arrival of one edge at a pin, as a dict of clock and corner, in seconds from the source clock edge.
proc clock_arrivals {pin edge} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        lassign [$path tag] index corner transition clock mark kind
        if {$kind ne "(clock"} {
            continue
        }
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
        if {[dict exists $found $clock $corner]} {
            set time [expr {max($time, [dict get $found $clock $corner])}]
        }
        dict set found $clock $corner $time
    }
    $paths finish
    return $found
}
