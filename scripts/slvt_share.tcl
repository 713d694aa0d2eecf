source [file join [file dirname [info script]] check_common.tcl]

set database $::env(FLOW_DATABASE)
read_db $database
note "database $database; placed standard cells are counted, and well taps, fill and decap cells are left out"

# CELL COUNT
# ASAP7 names the threshold flavour in the last part of the cell name.
set physical_only {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set counted 0
set left_out 0
set unplaced {}
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] in $physical_only} {
        incr left_out
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    incr counted
    dict incr flavours [lindex [split [$master getName] _] end]
}

set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {$counted ? 100.0 * $slvt / $counted : 100.0}]
set shares {}
foreach flavour [lsort [dict keys $flavours]] {
    lappend shares [format "%s %.1f%%" $flavour [expr {100.0 * [dict get $flavours $flavour] / $counted}]]
}
note "$counted standard cells counted ([join $shares {, }]); $left_out physical-only cells left out"
check [expr {$counted > 0 && $share <= 32.0}] [format "SLVT share %.2f%% (%d of %d placed standard cells end in _SL), limit 32%%" $share $slvt $counted]
check [expr {![llength $unplaced]}] "[llength $unplaced] standard cells unplaced[first_names $unplaced]"
finish
