# One line per Gray pointer bus from the report of gray_bus_report.tcl: tclsh gray_bus_summary.tcl REPORT SUMMARY
lassign $argv report_path summary_path
set channel [open $report_path]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set buses {}
set bits {}
set header {}
set verdict ""
set number 0
foreach line $lines {
    incr number
    if {[regexp {^(PASS|FAIL) (\S+)/[^/]+/D: ([\d.]+) ps from (\S+) \((\w+)\)} $line -> result bus delay launch clock]} {
        dict lappend bits $bus [list $delay $launch $result]
        dict set buses $bus timed 1
    } elseif {[regexp {^(PASS|FAIL) (\S+): (\d+) of (\d+) pointer bits found at the first stage, launched by (\w+)$} $line -> result bus found width clock]} {
        dict set buses $bus count [list $found $width $clock $result]
    } elseif {[regexp {^(PASS|FAIL) (\S+): bit-to-bit skew ([\d.]+) ps} $line -> result bus skew]} {
        dict set buses $bus skew [list $skew $result]
    } elseif {[regexp {^FAIL (\S+)/[^/]+/D: launched from} $line -> bus]} {
        dict set buses $bus unclocked 1
    } elseif {$number == [llength $lines] && $line in {PASS FAIL}} {
        set verdict $line
    } elseif {[regexp {^(database |\w+ corner, )} $line]} {
        lappend header $line
    } else {
        error "$report_path:$number: unparsed line: $line"
    }
}
if {$verdict eq ""} {
    error "$report_path: no closing PASS or FAIL, so the report did not finish"
}

set out [open $summary_path w]
foreach line $header {
    puts $out $line
}
puts $out [format "%-52s %-10s %5s %10s %15s  %s" bus launch bits "skew (ps)" "slowest (ps)" result]
set failures 0
dict for {bus fields} $buses {
    set result PASS
    if {![dict exists $fields count] || ![dict exists $bits $bus]} {
        set result FAIL
        puts $out [format "%-52s %s" $bus "no pointer bit timed"]
        incr failures
        continue
    }
    lassign [dict get $fields count] found width clock count_result
    set slowest [lindex [lsort -real -decreasing -index 0 [dict get $bits $bus]] 0]
    set skew [expr {[dict exists $fields skew] ? [lindex [dict get $fields skew] 0] : "-"}]
    foreach bit [dict get $bits $bus] {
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
    puts $out [format "%-52s %-10s %5s %10s %15s  %s" $bus $clock $found/$width $skew [lindex $slowest 0] $result]
}
puts $out "[dict size $buses] buses; limits: skew under 120 ps, every bit under 700 ps"
if {[dict size $buses] != 8} {
    puts $out "FAIL [dict size $buses] buses found, 8 expected"
    incr failures
}
puts $out [expr {$failures || $verdict eq "FAIL" ? "FAIL" : "PASS"}]
close $out
