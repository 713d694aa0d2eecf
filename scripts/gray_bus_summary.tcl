# One line per Gray pointer bus and corner from the report of gray_bus_report.tcl: tclsh gray_bus_summary.tcl REPORT SUMMARY
lassign $argv report_path summary_path
set channel [open $report_path]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set buses {}
set bits {}
set header {}
set limits {}
set verdict ""
set loaded {}
set number 0
foreach line $lines {
    incr number
    if {[regexp {^(PASS|FAIL) (\w+) corner, (\S+)/[^/]+/D: ([\d.]+) ps from (\S+) \((\w+)\), limit under (\S+) ps$} $line -> result corner bus delay launch clock limit]} {
        dict lappend bits [list $corner $bus] [list $delay $launch $result]
        dict set buses [list $corner $bus] timed 1
        dict set limits bit $limit
    } elseif {[regexp {^(PASS|FAIL) (\w+) corner, (\S+): (\d+) of (\d+) pointer bits found at the first stage, launched by (\w+)$} $line -> result corner bus found width clock]} {
        dict set buses [list $corner $bus] count [list $found $width $clock $result]
    } elseif {[regexp {^(PASS|FAIL) (\w+) corner, (\S+): bit-to-bit skew ([\d.]+) ps .*, limit under (\S+) ps$} $line -> result corner bus skew limit]} {
        dict set buses [list $corner $bus] skew [list $skew $result]
        dict set limits skew $limit
    } elseif {[regexp {^FAIL (\w+) corner, (\S+)/[^/]+/D: launched from} $line -> corner bus]} {
        dict set buses [list $corner $bus] unclocked 1
    } elseif {$number == [llength $lines] && $line in {PASS FAIL}} {
        set verdict $line
    } elseif {[regexp {^max delays .*at every corner loaded \(([^)]*)\)} $line -> loaded]} {
        set loaded [split [string map {", " ,} $loaded] ,]
        lappend header $line
    } elseif {[regexp {^database } $line]} {
        lappend header $line
    } else {
        error "$report_path:$number: unparsed line: $line"
    }
}
if {$verdict eq ""} {
    error "$report_path: no closing PASS or FAIL, so the report did not finish"
}
if {![llength $loaded]} {
    error "$report_path: the report names no corner"
}

set out [open $summary_path w]
foreach line $header {
    puts $out $line
}
puts $out [format "%-6s %-52s %-10s %5s %10s %15s  %s" corner bus launch bits "skew (ps)" "slowest (ps)" result]
set failures 0
dict for {key fields} $buses {
    lassign $key corner bus
    set result PASS
    if {![dict exists $fields count] || ![dict exists $bits $key]} {
        puts $out [format "%-6s %-52s %s" $corner $bus "no pointer bit timed"]
        incr failures
        continue
    }
    lassign [dict get $fields count] found width clock count_result
    set slowest [lindex [lsort -real -decreasing -index 0 [dict get $bits $key]] 0]
    set skew [expr {[dict exists $fields skew] ? [lindex [dict get $fields skew] 0] : "-"}]
    foreach bit [dict get $bits $key] {
        if {[lindex $bit 2] eq "FAIL"} {
            set result FAIL
        }
    }
    if {$count_result eq "FAIL" || ![dict exists $fields skew] || [lindex [dict get $fields skew] 1] eq "FAIL" || [dict exists $fields unclocked]} {
        set result FAIL
    }
    if {$result eq "FAIL"} {
        incr failures
    }
    puts $out [format "%-6s %-52s %-10s %5s %10s %15s  %s" $corner $bus $clock $found/$width $skew [lindex $slowest 0] $result]
}
set skew_limit [expr {[dict exists $limits skew] ? [dict get $limits skew] : "-"}]
set bit_limit [expr {[dict exists $limits bit] ? [dict get $limits bit] : "-"}]
puts $out "[dict size $buses] buses ([join $loaded {, }]); limits: skew under $skew_limit ps, every bit under $bit_limit ps"
foreach corner $loaded {
    set found [llength [lsearch -all -index 0 [dict keys $buses] $corner]]
    if {$found != 8} {
        puts $out "FAIL $corner corner: $found buses found, 8 expected"
        incr failures
    }
}
puts $out [expr {$failures || $verdict eq "FAIL" ? "FAIL" : "PASS"}]
close $out
