source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_rules.tcl]

read_db $flow_build/2_1_floorplan.odb
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "FLOW scan_en drives nothing"
}

# SWAP
# scan_replace fails on ASAP7, so each DFFHQN is rebuilt as its SDFH twin under the same name.
# Only SE is joined here. SI stays open until the chains are stitched after placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set twin [scan_master $inst]
    if {$twin eq ""} {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            lappend kept $inst
        }
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename "$name.swap"
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    incr swapped
}

# Reset synchronizer flops stay plain and off the chains. Any other flop without a scan twin is a fault.
set stray {}
foreach inst $kept {
    if {![string match $reset_sync_pattern [$inst getName]]} {
        lappend stray "[$inst getName] ([[$inst getMaster] getName])"
    }
}
if {[llength $stray]} {
    error "FLOW flops without a scan twin outside the reset synchronizers: [join $stray {, }]"
}
puts "FLOW swapped $swapped flops, [llength $kept] reset synchronizer flops kept"

# UTILIZATION
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "FLOW starting utilization %.2f%% (%.1f um2 of %.1f um2)" [expr {100.0 * $used / $core_area}] $used $core_area]

write_stage 2_2_scan_swap
