source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_DATABASE)
set mode $::env(FLOW_MODE)

# The timer warns about a pattern that matches nothing and reads on, so any warning here stops CI.
tee -variable sdc_log "read_mode_constraints $mode"
set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_log]

# In shift mode every clock gate has its test enable held at 1, and OpenSTA passes no edge through such
# a gate. The registers behind it and everything they feed read as unconstrained. Every other register
# has scan_clk in this mode, and a missing port delay shows in its own section, so these endpoints are
# only counted. signoff times them.
tee -variable setup_log "check_setup -verbose"
set section ""
set gated 0
foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> section]} {
        continue
    }
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {$mode eq "shift" && $section eq "unconstrained endpoints"} {
        incr gated
        continue
    }
    lappend faults "$section: $line"
}

if {[llength $faults]} {
    puts [join [lrange $faults 0 19] "\n"]
    error "FLOW $mode constraints: [llength $faults] faults"
}
puts "FLOW $mode constraints read cleanly and check_setup is clean ($gated endpoints behind held clock gates)"
