source $::env(BWV_ROOT)/flow/setup.tcl
source [file join [file dirname [info script]] check_common.tcl]

open_timing func

# GRAY POINTER BUSES
# Synchronizer, launching clock and pointer width (the FIFO depth's address bits plus one).
set buses {
    u_ingress_fifo/u_read/u_write_gray_sync            fh_clk     5
    u_ingress_fifo/u_write/u_read_gray_sync            core_clk   5
    u_result/u_fifo/u_read/u_write_gray_sync           core_clk   6
    u_result/u_fifo/u_write/u_read_gray_sync           fh_clk     6
    u_seq/u_deskew/u_elastic_read0/u_write_gray_sync   lane0_clk  5
    u_tap0/u_elastic_write/u_read_gray_sync            core_clk   5
    u_seq/u_deskew/u_elastic_read1/u_write_gray_sync   lane1_clk  5
    u_tap1/u_elastic_write/u_read_gray_sync            core_clk   5
}

# The limits can be tightened from the environment (GRAY_DELAY_LIMIT, GRAY_SKEW_LIMIT, in ps) to see
# the check fail on a good layout.
set delay_limit [expr {[info exists ::env(GRAY_DELAY_LIMIT)] ? $::env(GRAY_DELAY_LIMIT) : 700}]
set skew_limit [expr {[info exists ::env(GRAY_SKEW_LIMIT)] ? $::env(GRAY_SKEW_LIMIT) : 120}]
note "max delays with the constraints' derates, at every corner loaded ([join $::env(CORNERS) {, }]). A bit's delay runs from the launching register's clock pin to the first stage's D pin, without the launch clock arrival. The skew of a bus compares the bits' arrivals at the D pins after one launching edge, so it includes the launch clock arrivals."

foreach corner $::env(CORNERS) {
    foreach {sync launch width} $buses {
        set delays {}
        set arrivals {}
        foreach pin [get_pins -quiet $sync/*/D] {
            # Only the first stage has a path from the other side's clock.
            set ends [find_timing_paths -from [get_clocks $launch] -to $pin -path_delay max -corner $corner -unconstrained]
            if {![llength $ends]} {
                continue
            }
            set path [[lindex $ends 0] path]
            set start [get_property [lindex $ends 0] startpoint]
            set clock_pin ""
            foreach candidate [get_pins -of_objects [$start instance]] {
                if {[get_property $candidate is_register_clock]} {
                    set clock_pin $candidate
                }
            }
            set launch_arrivals {}
            if {$clock_pin ne ""} {
                set launch_arrivals [clock_arrivals $clock_pin [active_edge $clock_pin]]
            }
            if {![dict exists $launch_arrivals $launch $corner]} {
                check 0 "$corner corner, [get_full_name $pin]: launched from [get_full_name $start], which has no $launch arrival"
                continue
            }
            lassign [$path tag] index path_corner transition path_clock mark
            set edge_time [[sta::find_clock $launch] time [expr {$mark eq "^" ? "rise" : "fall"}]]
            set delay [expr {[$path arrival] - $edge_time - [dict get $launch_arrivals $launch $corner]}]
            lappend delays $delay
            lappend arrivals [expr {$delay + [dict get $launch_arrivals $launch $corner]}]
            check [expr {$delay * 1e12 < $delay_limit}] \
                "$corner corner, [get_full_name $pin]: [picoseconds $delay] ps from [get_full_name $clock_pin] ($launch), limit under $delay_limit ps"
        }

        check [expr {[llength $delays] == $width}] \
            "$corner corner, $sync: [llength $delays] of $width pointer bits found at the first stage, launched by $launch"
        if {[llength $delays] < 2} {
            continue
        }
        set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        set path_skew [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
        check [expr {$skew * 1e12 < $skew_limit}] \
            "$corner corner, $sync: bit-to-bit skew [picoseconds $skew] ps (max - min of the D arrivals over [llength $delays] bits; [picoseconds $path_skew] ps without the launch clock), limit under $skew_limit ps"
    }
}
finish
