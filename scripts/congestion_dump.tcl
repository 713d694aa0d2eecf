# Writes the global route's capacity and usage per gcell, summed over the signal layers by direction.
read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "CONGESTION [file tail $::env(FLOW_DATABASE)] has no global route grid"
}
set tech [[ord::get_db] getTech]
set columns [$grid getGridX]
set rows [$grid getGridY]

set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    lappend layers [list $layer [$layer getDirection]]
}

set out [open $::env(FLOW_CONGESTION) w]
puts $out "column,row,x_um,y_um,horizontal_capacity,horizontal_usage,vertical_capacity,vertical_usage,m6_capacity,m6_usage"
for {set column 0} {$column < [llength $columns]} {incr column} {
    for {set row 0} {$row < [llength $rows]} {incr row} {
        set totals [dict create HORIZONTAL {0 0} VERTICAL {0 0}]
        set m6 {0 0}
        foreach entry $layers {
            lassign $entry layer direction
            set capacity [$grid getCapacity $layer $column $row]
            set usage [$grid getUsage $layer $column $row]
            lassign [dict get $totals $direction] total_capacity total_usage
            dict set totals $direction [list [expr {$total_capacity + $capacity}] [expr {$total_usage + $usage}]]
            if {[$layer getName] eq "M6"} {
                set m6 [list $capacity $usage]
            }
        }
        set x [expr {[ord::dbu_to_microns [lindex $columns $column]]}]
        set y [expr {[ord::dbu_to_microns [lindex $rows $row]]}]
        puts $out [join [concat $column $row $x $y [dict get $totals HORIZONTAL] [dict get $totals VERTICAL] $m6] ,]
    }
}
close $out
puts "CONGESTION [llength $columns] x [llength $rows] gcells written to $::env(FLOW_CONGESTION)"
