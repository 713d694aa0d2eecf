# Reset synchronizer flops stay off the chains, matched by their wrapper's instance name.
set reset_sync_pattern {*_rst_sync/*}

# SDFHx1 to x4 have only QN, like the DFFHQN flops they replace, so the data pins map one to one.
proc scan_master {inst} {
    if {[string match $::reset_sync_pattern [$inst getName]]} {
        return ""
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
        return ""
    }
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Functional clock of each scan flop. Functional mode selects one clock per flop.
proc scan_domains {clocks} {
    set domains [dict create]
    foreach clock $clocks {
        foreach cell [all_registers -clock $clock -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {![string match SDF* [[$inst getMaster] getName]]} {
                continue
            }
            if {[dict exists $domains $inst]} {
                error "FLOW [$inst getName] is clocked by both [dict get $domains $inst] and $clock"
            }
            dict set domains $inst $clock
        }
    }
    return $domains
}

# Clocks of the flops that reach D through logic.
proc source_domains {inst domains depth} {
    set found {}
    if {$depth > 8} {
        return $found
    }
    set pins [expr {[string match SDF* [[$inst getMaster] getName]] ? "D" : ""}]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ($pins ne "" && $name ni $pins) || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set source [$driver getInst]
            if {[dict exists $domains $source]} {
                lappend found [dict get $domains $source]
            } elseif {![regexp {^(DFF|SDF|ICG)} [[$source getMaster] getName]]} {
                lappend found {*}[source_domains $source $domains [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# The first stage of a synchronizer takes its data from another domain.
proc first_stage {inst domains} {
    set own [dict get $domains $inst]
    foreach clock [source_domains $inst $domains 0] {
        if {$clock ne $own} {
            return 1
        }
    }
    return 0
}
