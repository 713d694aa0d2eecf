set sim_out $::env(SIM_OUT)
set fault ""
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
    if {![regexp {^(cut|bypass):([0-9]+)$} $::env(SCAN_BREAK) -> fault broken_chain] || $broken_chain > 31} {
        error "SCAN_BREAK must be cut:N or bypass:N with N from 0 to 31, not $::env(SCAN_BREAK)"
    }
    scan $broken_chain %d broken_chain
}
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# CHAIN TRACE
# Buffers and inverters that placement or the clock tree inserted may sit between a QN and the next SI,
# so the trace walks through them and counts each inversion.
proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB[0-9])} [$master getName]]
}

proc next_hops {net parity depth scan_out} {
    set hops {}
    if {$net eq "NULL" || $depth > 8} {
        return $hops
    }
    foreach bterm [$net getBTerms] {
        if {$bterm eq $scan_out} {
            lappend hops [list port $bterm $parity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [$master getName]]} {
            lappend hops [list flop $inst $parity]
        } elseif {[is_repeater $master]} {
            set inverting [string match INV* [$master getName]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend hops {*}[next_hops [$output getNet] [expr {$parity ^ $inverting}] [expr {$depth + 1}] $scan_out]
                }
            }
        }
    }
    return $hops
}

set chain_file [open $sim_out/scan_chains.txt w]
set chain_members [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set traced 0
for {set chain 0} {$chain < 32} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "SCAN chain $chain has no ports"
    }
    set net [$scan_in getNet]
    set parity 0
    set flops {}
    while 1 {
        set hops [next_hops $net $parity 0 $scan_out]
        if {[llength $hops] != 1} {
            error "SCAN chain $chain has [llength $hops] successors after [llength $flops] flops"
        }
        lassign [lindex $hops 0] kind object parity
        if {$kind eq "port"} {
            break
        }
        if {[llength $flops] > $scan_flops} {
            error "SCAN chain $chain loops"
        }
        lappend flops $object
        # Every SDFH hop inverts, since the flop has only QN.
        set parity [expr {$parity ^ 1}]
        set net [[$object findITerm QN] getNet]
    }
    dict set chain_members $chain $flops
    incr traced [llength $flops]
    puts $chain_file "$chain [llength $flops] $parity"
    puts "SCAN chain $chain: [llength $flops] flops, [expr {$parity ? {inverting} : {non-inverting}}]"
}
close $chain_file
if {$traced != $scan_flops} {
    error "SCAN chains hold $traced of $scan_flops scan flops"
}
puts "SCAN $traced scan flops on 32 chains"

# NETLIST
# Taps, fillers and decaps have no signal pins and no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $sim_out/bwv_scan.v
puts "SCAN netlist $sim_out/bwv_scan.v"

# BROKEN COPY
# SCAN_BREAK gives a second netlist with one fault, so that the simulation can be seen to fail:
# cut:N leaves the SI of the middle flop of chain N open, bypass:N joins the next flop's SI to the
# middle flop's SI net, which shortens the chain by one and keeps every value known.
if {$fault ne ""} {
    set flops [dict get $chain_members $broken_chain]
    set middle [expr {[llength $flops] / 2}]
    set victim [lindex $flops $middle]
    if {$fault eq "cut"} {
        [$victim findITerm SI] disconnect
        set change "SI of [$victim getName] cut"
    } else {
        set next [lindex $flops [expr {$middle + 1}]]
        set net [[$victim findITerm SI] getNet]
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect $net
        set change "[$victim getName] bypassed"
    }
    write_verilog -remove_cells $physical $sim_out/bwv_scan_broken.v
    puts "SCAN netlist $sim_out/bwv_scan_broken.v with $change on chain $broken_chain"
}
