source $::env(BWV_ROOT)/flow/setup.tcl
source [file join [file dirname [info script]] check_common.tcl]

# The flow moves every clock gate to the centre of its registers, so a gate's clock pin can arrive well
# before the registers that drive its enable. This lists the setup and hold slack at every gate's enable
# in functional mode, at each corner. It judges nothing, and fails only when a gate has no timed enable.
open_timing func
set block [ord::get_db_block]

proc enable_slack {pin corner delay} {
    set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
    }
}
note "setup and hold slack at each clock gate's enable, functional mode, in ps"
note [format "%-56s %9s %9s %9s %9s" gate "setup SS" "hold SS" "setup FF" "hold FF"]
set untimed {}
set worst {}
foreach gate [lsort -dictionary $gates] {
    set pin [get_pins $gate/ENA]
    set row {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            set slack [enable_slack $pin $corner $delay]
            if {$slack eq ""} {
                lappend untimed "$gate $corner $delay"
                lappend row "-"
                continue
            }
            lappend row [format %.1f $slack]
            if {![dict exists $worst $corner$delay] || $slack < [lindex [dict get $worst $corner$delay] 0]} {
                dict set worst $corner$delay [list $slack $gate]
            }
        }
    }
    note [format "%-56s %9s %9s %9s %9s" $gate {*}$row]
}
foreach {key label} {slowmax "setup at SS" slowmin "hold at SS" fastmax "setup at FF" fastmin "hold at FF"} {
    if {[dict exists $worst $key]} {
        lassign [dict get $worst $key] slack gate
        note [format "worst %s: %.1f ps at %s" $label $slack $gate]
    }
}
check [expr {[llength $untimed] == 0}] "[llength $gates] clock gate enables timed at both corners[first_names $untimed]"
finish
