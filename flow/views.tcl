# Hand-off views of the final database, one kind per session: FLOW_VIEW is lef, spef, sdc, liberty or check.
set flow_root $::env(BWV_ROOT)
set flow_build $::env(BWV_BUILD)
set view $::env(FLOW_VIEW)
set views [file join $flow_build views]
set model_folder [file join $flow_build views_model]
file mkdir $views $model_folder

# Slews of the timing model's tables, in ps, at the clock ports and at the data inputs.
set model_slews {10 40 160}

# LIBERTY TEXT
# The timing model's Liberty, as OpenSTA writes it, parsed into nested lists: {group NAME ARGUMENT BODY},
# {attribute NAME VALUE} and {complex NAME ARGUMENTS}. Any other line stops the session.
proc parse_liberty {path} {
    set channel [open $path]
    set lines [split [regsub -all {\\\n} [read $channel] " "] \n]
    close $channel
    set stack [list {}]
    set heads {}
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq ""} {
            continue
        } elseif {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> name argument]} {
            lappend heads [list $name $argument]
            lappend stack {}
        } elseif {$line eq "\}"} {
            if {![llength $heads]} {
                error "FLOW $path:$number: unbalanced brace"
            }
            lassign [lindex $heads end] name argument
            set body [lindex $stack end]
            set heads [lrange $heads 0 end-1]
            set stack [lrange $stack 0 end-1]
            lset stack end [concat [lindex $stack end] [list [list group $name $argument $body]]]
        } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;?$} $line -> name value]} {
            lset stack end [concat [lindex $stack end] [list [list attribute $name [string trim $value \"]]]]
        } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name arguments]} {
            set numbers [split [string map {\" "" " " ""} $arguments] ,]
            lset stack end [concat [lindex $stack end] [list [list complex $name $numbers]]]
        } else {
            error "FLOW $path:$number: unparsed line: $line"
        }
    }
    if {[llength $heads]} {
        error "FLOW $path: [llength $heads] groups left open"
    }
    return [lindex $stack 0]
}

proc find_nodes {body kind name} {
    set found {}
    foreach node $body {
        if {[lindex $node 0] eq $kind && [lindex $node 1] eq $name} {
            lappend found $node
        }
    }
    return $found
}

proc attribute_of {body name {default ""}} {
    set node [lindex [find_nodes $body attribute $name] 0]
    return [expr {[llength $node] ? [lindex $node 2] : $default}]
}

# Every pin of the cell, bus members included, as a dict of name and body.
proc cell_pins {library} {
    set cell [lindex [find_nodes [lindex $library 0 3] group cell] 0]
    if {![llength $cell]} {
        error "FLOW no cell in the timing model"
    }
    set pins {}
    foreach node [lindex $cell 3] {
        if {[lindex $node 0] ne "group"} {
            continue
        }
        switch [lindex $node 1] {
            pin {
                dict set pins [lindex $node 2] [lindex $node 3]
            }
            bus {
                foreach member [find_nodes [lindex $node 3] group pin] {
                    dict set pins [lindex $member 2] [lindex $member 3]
                }
            }
        }
    }
    return $pins
}

# The arc key of a timing group: related pin, type and sense.
proc arc_key {timing} {
    set body [lindex $timing 3]
    return [list [attribute_of $body related_pin] [attribute_of $body timing_type] [attribute_of $body timing_sense]]
}

# Tables of one model as a dict of {pin arc table} and {axis values}.
proc model_tables {library} {
    set tables {}
    dict for {pin body} [cell_pins $library] {
        foreach timing [find_nodes $body group timing] {
            set key [arc_key $timing]
            foreach table [lindex $timing 3] {
                if {[lindex $table 0] ne "group"} {
                    continue
                }
                set axis [lindex [find_nodes [lindex $table 3] complex index_1] 0 2]
                set values [lindex [find_nodes [lindex $table 3] complex values] 0 2]
                if {[dict exists $tables [list $pin $key [lindex $table 1]]]} {
                    error "FLOW $pin: two timing groups $key"
                }
                dict set tables [list $pin $key [lindex $table 1]] [list $axis $values]
            }
        }
    }
    return $tables
}

# SDC TEXT
# The commands of a written SDC, one Tcl command a list element, continuation lines joined.
proc sdc_commands {path} {
    set channel [open $path]
    set text [regsub -all {\\\n\s*} [read $channel] " "]
    close $channel
    set commands {}
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {[info complete $command]} {
            if {[string trim $command] ne ""} {
                lappend commands [string trimright $command]
            }
            set command ""
        }
    }
    if {[string trim $command] ne ""} {
        error "FLOW $path: an incomplete command at the end"
    }
    return $commands
}

# SESSION
source $::env(PLATFORM_TCL)
if {$view in {liberty check}} {
    set corners [list $::env(FLOW_CORNER)]
} else {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}

if {$view ne "check"} {
    read_db $flow_build/6_final.odb
}
set spef [file join $views bwv.spef]

proc read_mode {mode} {
    set ::clock_tree_built 1
    read_sdc $::flow_root/constraints/$mode.sdc
    source $::env(SET_RC_TCL)
    set_propagated_clock [all_clocks]
}

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers [file join $views bwv.lef]

        # Facts of the database that the read-back compares with the views.
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set facts [open [file join $model_folder bwv_facts.tcl] w]
        set units [expr {double([$block getDbUnitsPerMicron])}]
        puts $facts [list set die_um [list [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]]]
        set ports {}
        set supplies {}
        foreach term [$block getBTerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                lappend supplies [$term getName] [string tolower [$term getSigType]]
            } else {
                lappend ports [$term getName] [string tolower [$term getIoType]]
            }
        }
        puts $facts [list set ports $ports]
        puts $facts [list set supplies $supplies]
        set masters {}
        foreach inst [$block getInsts] {
            dict set masters [[$inst getMaster] getName] 1
        }
        close $facts
        set cell_list [open [file join $model_folder bwv_masters.txt] w]
        puts $cell_list [join [lsort [dict keys $masters]] \n]
        close $cell_list
    }
    spef {
        # The platform's extraction rules hold a single model (DensityModel 0), so there is no separate
        # SS or FF extraction: bwv_slow.spef and bwv_fast.spef are links to this one file.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
        if {![file exists $spef]} {
            error "FLOW no parasitics were extracted: the database is not routed"
        }
    }
    sdc {
        # One mode a session: a port's input delay from the mean arrival can't be replaced by another mode's.
        set mode $::env(FLOW_MODE)
        read_mode $mode
        set written [file join $views bwv_$mode.sdc]
        write_sdc -no_timestamp $written

        # The timing model's constraints drop the port drivers and loads. A driving cell at a clock port
        # would add its delay to every arc of the model, where the top's own driver adds it again.
        set dropped 0
        set model_sdc [open [file join $model_folder bwv_${mode}_model.sdc] w]
        foreach command [sdc_commands $written] {
            if {[regexp {^\s*(set_driving_cell|set_load)\s} $command]} {
                incr dropped
            } else {
                puts $model_sdc $command
            }
        }
        close $model_sdc
        if {!$dropped} {
            error "FLOW $written has no port driver or load to drop: the constraints have changed"
        }
        puts "FLOW $dropped port drivers and loads left out of the model constraints"
    }
    liberty {
        set corner $::env(FLOW_CORNER)
        set ::clock_tree_built 1
        read_sdc [file join $model_folder bwv_func_model.sdc]
        source $::env(SET_RC_TCL)
        read_spef -corner $corner $spef

        # CHARACTERIZATION
        # One model for each pair of clock port slew and data input slew. write_timing_model measures the
        # slew axis only at the port slews that the constraints give, and the load axis from each
        # output's driving cell.
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_ports [get_full_name $source]
            }
        }
        set data_inputs {}
        foreach port [all_inputs] {
            if {[get_full_name $port] ni $clock_ports} {
                lappend data_inputs $port
            }
        }
        set models {}
        foreach clock_slew $model_slews {
            foreach data_slew $model_slews {
                set_input_transition $clock_slew [get_ports $clock_ports]
                set_input_transition $data_slew $data_inputs
                set path [file join $model_folder bwv_${corner}_${clock_slew}_${data_slew}.lib]
                write_timing_model -scene $corner -library_name bwv_$corner -cell_name bwv $path
                dict set models [list $clock_slew $data_slew] [parse_liberty $path]
                puts "FLOW model at clock slew $clock_slew ps, data slew $data_slew ps"
            }
        }

        # TABLES
        set first [dict get $models [list [lindex $model_slews 0] [lindex $model_slews 0]]]
        set tables {}
        dict for {slews library} $models {
            dict set tables $slews [model_tables $library]
        }
        set first_tables [dict get $tables [list [lindex $model_slews 0] [lindex $model_slews 0]]]
        dict for {slews found} $tables {
            if {[lsort [dict keys $found]] ne [lsort [dict keys $first_tables]]} {
                error "FLOW the model at slews $slews has other arcs than the first"
            }
        }
        proc slew_class {pin} {
            return [expr {$pin in $::clock_ports ? "clock" : "data"}]
        }

        # A delay at one slew of its arc's own class of port, taken over every slew of the other class.
        # The arc should not depend on the other class, and the largest spread seen is printed.
        set largest_spread 0
        proc delay_value {pin key table class slew position side} {
            set found {}
            foreach other $::model_slews {
                set slews [expr {$class eq "clock" ? [list $slew $other] : [list $other $slew]}]
                lappend found [lindex [dict get $::tables $slews [list $pin $key $table]] 1 $position]
            }
            set spread [expr {[tcl::mathfunc::max {*}$found] - [tcl::mathfunc::min {*}$found]}]
            set ::largest_spread [expr {max($::largest_spread, $spread)}]
            return [tcl::mathfunc::$side {*}$found]
        }

        # WRITER
        set slew_axis [join [lmap slew $model_slews {format %.1f $slew}] ", "]
        set load_axes {}
        dict for {table_key table} $first_tables {
            lassign $table axis values
            if {[llength $axis] > 1 && ![dict exists $load_axes $axis]} {
                dict set load_axes $axis delay_template_[expr {[dict size $load_axes] + 1}]
            }
        }
        # write_timing_model gives the supply ports as plain inputs, so they are written as pg_pin.
        set supplies {}
        foreach term [[ord::get_db_block] getBTerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                dict set supplies [$term getName] [string tolower [$term getSigType]]
            }
        }

        set path [file join $views bwv_$corner.lib]
        set out [open $path.new w]
        set header [lindex $first 0]
        puts $out "library (bwv_$corner) {"
        foreach node [lindex $header 3] {
            switch [lindex $node 0] {
                attribute {
                    set name [lindex $node 1]
                    set value [lindex $node 2]
                    if {$name eq "comment"} {
                        set value "Timing model of bwv at the $corner corner, functional mode, from [file normalize $flow_build/6_final.odb]\
                            and its extracted parasitics, over clock and data input slews of [join $model_slews {, }] ps and\
                            the output drivers' loads; without the constraints' derates and uncertainty. Arcs through the SRAM\
                            macros rest on their typical-only views and are estimates."
                    }
                    if {[string is double -strict $value] || $name in {delay_model simulation}} {
                        puts $out "  $name : $value;"
                    } else {
                        puts $out "  $name : \"$value\";"
                    }
                }
                complex {
                    puts $out "  [lindex $node 1]([join [lindex $node 2] ,]);"
                }
                group {
                    if {[lindex $node 1] ne "lu_table_template"} {
                        continue
                    }
                }
            }
        }
        set nominal [attribute_of [lindex $header 3] nom_voltage]
        dict for {name type} $supplies {
            puts $out "  voltage_map($name, [expr {$type eq "power" ? $nominal : 0.0}]);"
        }
        dict for {axis name} $load_axes {
            puts $out "  lu_table_template($name) {\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;"
            puts $out "    index_1(\"$slew_axis\");\n    index_2(\"[join $axis {, }]\");\n  }"
        }
        puts $out "  lu_table_template(constraint_template) {\n    variable_1 : related_pin_transition;\n    variable_2 : constrained_pin_transition;"
        puts $out "    index_1(\"$slew_axis\");\n    index_2(\"$slew_axis\");\n  }"
        puts $out "  lu_table_template(clock_tree_template) {\n    variable_1 : input_net_transition;\n    index_1(\"$slew_axis\");\n  }"
        foreach node [find_nodes [lindex $header 3] group type] {
            puts $out "  type (\"[lindex $node 2]\") {"
            foreach attribute [lindex $node 3] {
                puts $out "    [lindex $attribute 1] : [lindex $attribute 2];"
            }
            puts $out "  }"
        }

        proc write_pin {out pin body indent} {
            global load_axes model_slews
            puts $out "$indent pin(\"$pin\") {"
            foreach node $body {
                if {[lindex $node 0] eq "attribute"} {
                    puts $out "$indent   [lindex $node 1] : [lindex $node 2];"
                }
            }
            foreach timing [find_nodes $body group timing] {
                set key [arc_key $timing]
                lassign $key related type sense
                puts $out "$indent   timing() {"
                if {$related ne ""} {
                    puts $out "$indent     related_pin : \"$related\";"
                }
                puts $out "$indent     timing_type : $type;"
                if {$sense ne ""} {
                    puts $out "$indent     timing_sense : $sense;"
                }
                foreach table [lindex $timing 3] {
                    if {[lindex $table 0] ne "group"} {
                        continue
                    }
                    set name [lindex $table 1]
                    set axis [lindex [find_nodes [lindex $table 3] complex index_1] 0 2]
                    set side [expr {[string match min_* $type] ? "min" : "max"}]
                    set rows {}
                    if {[string match *_constraint $name]} {
                        # Related pin (a clock) slew down, constrained pin slew across.
                        if {[slew_class $related] eq [slew_class $pin]} {
                            error "FLOW $pin: a check against $related, of the same slew class"
                        }
                        foreach clock_slew $model_slews {
                            set row {}
                            foreach data_slew $model_slews {
                                set slews [expr {[slew_class $pin] eq "data" ? [list $clock_slew $data_slew] : [list $data_slew $clock_slew]}]
                                lappend row [format %.4f [lindex [dict get $::tables $slews [list $pin $key $name]] 1 0]]
                            }
                            lappend rows [join $row ,]
                        }
                        set template constraint_template
                    } elseif {[llength $axis] > 1} {
                        foreach slew $model_slews {
                            set row {}
                            for {set position 0} {$position < [llength $axis]} {incr position} {
                                lappend row [format %.4f [delay_value $pin $key $name [slew_class $related] $slew $position $side]]
                            }
                            lappend rows [join $row ,]
                        }
                        set template [dict get $load_axes $axis]
                    } else {
                        # An arc from the clock port itself: the clock tree's earliest or latest path.
                        set row {}
                        foreach slew $model_slews {
                            lappend row [format %.4f [delay_value $pin $key $name [slew_class $pin] $slew 0 $side]]
                        }
                        lappend rows [join $row ,]
                        set template clock_tree_template
                    }
                    puts $out "$indent     $name\($template\) {"
                    puts $out "$indent       values(\"[join $rows "\", \\\n$indent         \""]\");"
                    puts $out "$indent     }"
                }
                puts $out "$indent   }"
            }
            puts $out "$indent }"
        }

        set cell [lindex [find_nodes [lindex $header 3] group cell] 0]
        puts $out "  cell (\"bwv\") {"
        foreach node [lindex $cell 3] {
            if {[lindex $node 0] eq "attribute"} {
                puts $out "    [lindex $node 1] : [lindex $node 2];"
            }
        }
        foreach node [lindex $cell 3] {
            if {[lindex $node 0] ne "group"} {
                continue
            }
            if {[lindex $node 1] eq "pin" && [dict exists $supplies [lindex $node 2]]} {
                set name [lindex $node 2]
                if {[llength [find_nodes [lindex $node 3] group timing]]} {
                    error "FLOW the supply pin $name has timing arcs"
                }
                puts $out "    pg_pin(\"$name\") {\n      pg_type : primary_[dict get $supplies $name];\n      voltage_name : \"$name\";\n    }"
            } elseif {[lindex $node 1] eq "pin"} {
                write_pin $out [lindex $node 2] [lindex $node 3] "   "
            } elseif {[lindex $node 1] eq "bus"} {
                puts $out "    bus(\"[lindex $node 2]\") {"
                foreach attribute [lindex $node 3] {
                    if {[lindex $attribute 0] eq "attribute"} {
                        puts $out "      [lindex $attribute 1] : [lindex $attribute 2];"
                    }
                }
                foreach member [find_nodes [lindex $node 3] group pin] {
                    write_pin $out [lindex $member 2] [lindex $member 3] "     "
                }
                puts $out "    }"
            }
        }
        puts $out "  }\n}"
        close $out
        file rename -force $path.new $path
        puts "FLOW largest spread of an arc over the other class of slew: [format %.2f $largest_spread] ps"
    }
    check {
        # One corner and one mode a session, from the views alone.
        source [file join $model_folder bwv_facts.tcl]
        set corner $::env(FLOW_CORNER)
        set mode $::env(FLOW_MODE)
        set failures 0
        proc first_names {names} {
            return [expr {[llength $names] ? ": [lrange $names 0 4]" : ""}]
        }
        proc expect {ok text} {
            puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
            if {!$ok} {
                incr ::failures
            }
        }
        set expected_ports [lsort -stride 2 -index 0 $ports]

        # NETLIST, PARASITICS AND CONSTRAINTS
        foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
            read_lef $lef
        }
        read_verilog [file join $views bwv.v]
        link_design bwv
        set netlist_ports {}
        foreach port [concat [all_inputs] [all_outputs]] {
            lappend netlist_ports [get_full_name $port] [get_property $port direction]
        }
        expect [expr {[lsort -stride 2 -index 0 $netlist_ports] eq $expected_ports}] \
            "bwv.v has the database's [expr {[llength $ports] / 2}] ports with their directions"
        read_spef -corner $corner [file join $views bwv_$corner.spef]
        # A driver whose net has no load has no wire, and so no parasitics: the tree's dummy loads
        # (clkload*) and unused macro outputs are such drivers.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        set unannotated -1
        regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
        set listed 0
        set loaded {}
        foreach line [split $annotation \n] {
            if {![string match " *" $line]} {
                continue
            }
            incr listed
            set name [string trim $line]
            set iterm [[ord::get_db_block] findITerm $name]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            if {$iterm eq "NULL" || ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
                lappend loaded $name
            }
        }
        expect [expr {$unannotated >= 0 && $listed == $unannotated}] "bwv_$corner.spef leaves $unannotated drivers unannotated ($listed listed)"
        expect [expr {![llength $loaded]}] "[llength $loaded] of them drive a load or were not found[first_names $loaded]"
        set ::clock_tree_built 1
        read_sdc [file join $views bwv_$mode.sdc]
        puts "FLOW bwv_$mode.sdc read back with bwv.v and bwv_$corner.spef"
        report_worst_slack -max -digits 2
        report_worst_slack -min -digits 2

        # LEF
        read_lef [file join $views bwv.lef]
        set master [[ord::get_db] findMaster bwv]
        expect [expr {$master ne "NULL"}] "bwv.lef reads back with the macro bwv"
        set units [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
        set size [list [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]]
        expect [expr {abs([lindex $size 0] - [lindex $die_um 0]) < 1e-3 && abs([lindex $size 1] - [lindex $die_um 1]) < 1e-3}] \
            "bwv.lef size $size um against the die's $die_um um"
        set lef_signals {}
        set shapeless {}
        foreach term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                continue
            }
            lappend lef_signals [$term getName] [string tolower [$term getIoType]]
            if {![llength [$term getMPins]]} {
                lappend shapeless [$term getName]
            }
        }
        expect [expr {[lsort -stride 2 -index 0 $lef_signals] eq $expected_ports}] \
            "bwv.lef has the database's ports with their directions ([expr {[llength $lef_signals] / 2}] signal pins)"
        expect [expr {![llength $shapeless]}] "every signal pin of bwv.lef has a shape [lrange $shapeless 0 4]"

        # LIBERTY
        set model_path [file join $views bwv_$corner.lib]
        read_liberty -corner $corner $model_path
        expect [expr {[llength [get_lib_cells -quiet bwv_$corner/bwv]] == 1}] "bwv_$corner.lib reads back with the cell bwv"
        set model [parse_liberty $model_path]
        set model_ports {}
        set timed 0
        dict for {pin body} [cell_pins $model] {
            lappend model_ports $pin [attribute_of $body direction]
            if {[llength [find_nodes $body group timing]]} {
                incr timed
            }
        }
        expect [expr {[lsort -stride 2 -index 0 $model_ports] eq $expected_ports}] "bwv_$corner.lib has the database's ports with their directions"
        expect [expr {$timed > 0}] "bwv_$corner.lib has arcs on $timed pins"
        set cell_body [lindex [find_nodes [lindex $model 0 3] group cell] 0 3]
        set pg_pins [lsort [lmap node [find_nodes $cell_body group pg_pin] {lindex $node 2}]]
        expect [expr {$pg_pins eq [lsort [dict keys $supplies]]}] "bwv_$corner.lib has the supply pins [dict keys $supplies] as pg_pin ($pg_pins)"
        set slew_templates 0
        foreach node [find_nodes [lindex $model 0 3] group lu_table_template] {
            if {[attribute_of [lindex $node 3] variable_1] in {input_net_transition related_pin_transition}} {
                incr slew_templates
            }
        }
        expect [expr {$slew_templates >= 2}] "bwv_$corner.lib tables run over input slew ($slew_templates templates)"

        # The clock tree arcs must move with the clock port's slew, as they don't with a driving cell.
        set moving 0
        set clock_arcs 0
        dict for {pin body} [cell_pins $model] {
            foreach timing [find_nodes $body group timing] {
                if {[attribute_of [lindex $timing 3] timing_type] ne "max_clock_tree_path"} {
                    continue
                }
                incr clock_arcs
                set values [lindex [find_nodes [lindex [find_nodes [lindex $timing 3] group cell_rise] 0 3] complex values] 0 2]
                if {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] > 0.1} {
                    incr moving
                }
            }
        }
        expect [expr {$clock_arcs > 0 && $moving == $clock_arcs}] "$moving of $clock_arcs clock tree arcs of bwv_$corner.lib change with the clock port's slew"
    }
    default {
        error "FLOW unknown view $view"
    }
}
if {$view eq "check"} {
    if {$failures} {
        error "FLOW read-back of the views at $corner: $failures failures"
    }
    puts "FLOW views read back at $corner in $mode mode"
} else {
    puts "FLOW view $view written"
}
