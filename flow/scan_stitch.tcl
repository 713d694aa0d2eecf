source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_rules.tcl]

read_db $flow_build/3_1_global_place.odb
read_mode_constraints func
set block [ord::get_db_block]

# DOMAINS
set clocks {core_clk fh_clk lane0_clk lane1_clk}
set domain [scan_domains $clocks]
set members [dict create]
foreach clock $clocks {
    dict set members $clock {}
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        if {![dict exists $domain $inst]} {
            error "FLOW scan flop [$inst getName] has no functional clock"
        }
        dict lappend members [dict get $domain $inst] $inst
    }
}

# CHAIN COUNTS
# Each further chain goes to the domain whose chains are longest, which balances them across domains.
set chain_count 32
set chains_of [dict create]
foreach clock $clocks {
    if {![llength [dict get $members $clock]]} {
        error "FLOW no scan flops on $clock"
    }
    dict set chains_of $clock 1
}
for {set given [llength $clocks]} {$given < $chain_count} {incr given} {
    set longest ""
    foreach clock $clocks {
        set length [expr {double([llength [dict get $members $clock]]) / [dict get $chains_of $clock]}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $clock
            set longest_length $length
        }
    }
    dict incr chains_of $longest
}

# ORDER
# A domain is cut into vertical stripes, one per chain. Each chain runs north through the west half of
# its stripe and back south through the east half, so it starts and ends near the scan pins.
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
foreach clock $clocks {
    set flops {}
    foreach inst [dict get $members $clock] {
        lassign [centre_of $inst] x y
        lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set count [dict get $chains_of $clock]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set stripe [lrange $flops $first $last]
        set half [expr {[llength $stripe] / 2}]
        set north [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
        set order {}
        foreach flop [concat $north $south] {
            lappend order [lindex $flop 2]
        }
        lappend chains [list [lindex $stripe $half 0] $clock $order]
    }
}

# STITCH
# SDFH has only QN, so every hop inverts: a chain of odd length inverts from scan_in to scan_out.
set scan_enable [[$block findBTerm scan_en] getNet]
set chains [lsort -integer -index 0 $chains]
set report [open $flow_build/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain x clock order
    # A chain must not end on the first stage of a synchronizer, so the last flop that is not one
    # changes places with the end.
    set tail [expr {[llength $order] - 1}]
    set swap $tail
    while {$swap >= 0 && [first_stage [lindex $order $swap] $domain]} {
        incr swap -1
    }
    if {$swap < 0} {
        error "FLOW chain $index on $clock holds only synchronizer first stages"
    }
    set last [lindex $order $swap]
    set order [lreplace $order $swap $swap [lindex $order $tail]]
    set order [lreplace $order $tail $tail $last]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            error "FLOW [$inst getName] has SE off scan_en"
        }
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            set drivers {}
            foreach iterm [$tie getITerms] {
                lappend drivers [$iterm getInst]
            }
            odb::dbNet_destroy $tie
            foreach driver $drivers {
                odb::dbInst_destroy $driver
            }
        }
    }

    set length [llength $order]
    puts $report "chain $index $clock length $length [expr {$length % 2 ? {inverting} : {non-inverting}}]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    puts "FLOW chain $index on $clock: $length flops"
    incr index
}
close $report

write_stage 3_2_scan_stitch
