source $::env(PLATFORM_TCL)
set scratch $::env(FLOW_ECO_SCRATCH)

if {$::env(FLOW_ECO_STEP) eq "route"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def [file join $scratch eco_held.def]
    source [file join [file dirname [info script]] route_layers.tcl]

    # ROUTE
    # Only the pending nets are regular nets here, so global route plans them around the held wiring
    # and the detailed router computes pin access for their cells alone.
    global_route -allow_congestion -congestion_report_file [file join $scratch congestion.rpt]
    detailed_route \
        -output_drc [file join $scratch eco_route_drc.rpt] \
        -droute_end_iter 16 \
        -verbose 1

    write_def [file join $scratch eco_routed.def]
} else {
    # CHECK
    # The spliced database is checked in small windows around the routed nets, because the scratch
    # route does not hold new wires to corner spacing against held wiring and a whole-die check takes
    # over 33 GB. The guides go first, since check_drc reads all of them again for every window.
    read_db [file join $scratch eco_check.odb]
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
    }
    set channel [open [file join $scratch eco_check_windows.txt]]
    set windows [split [string trim [read $channel]] "\n"]
    close $channel
    set output [open [file join $scratch eco_check_drc.rpt] w]
    foreach window $windows {
        file delete [file join $scratch eco_window_drc.rpt]
        drt::check_drc -box $window -output_file [file join $scratch eco_window_drc.rpt]
        set channel [open [file join $scratch eco_window_drc.rpt]]
        puts $output "window $window"
        puts -nonewline $output [read $channel]
        close $channel
    }
    close $output
    puts "FLOW ECO checked [llength $windows] windows"
}
