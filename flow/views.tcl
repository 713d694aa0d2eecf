# Hand-off views of the final database, one kind per session: FLOW_VIEW is lef, spef, sdc, liberty or check.
set flow_root $::env(BWV_ROOT)
set flow_build $::env(BWV_BUILD)
set view $::env(FLOW_VIEW)
set views [file join $flow_build views]
set model_folder [file join $flow_build views_model]
file mkdir $views $model_folder

# Slews of the timing model's tables, in ps, at the clock ports and at the data inputs.
set model_slews {10 40 160}

# The read-back times the models and the block with every clock port and data input at this slew.
set check_slew 40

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

# Lookup tables of a written model as a dict of template name and {index_1 index_2}.
proc template_axes {library} {
    set axes {}
    foreach node [find_nodes [lindex $library 0 3] group lu_table_template] {
        set body [lindex $node 3]
        dict set axes [lindex $node 2] [list [lindex [find_nodes $body complex index_1] 0 2] [lindex [find_nodes $body complex index_2] 0 2]]
    }
    return $axes
}

# Value of a one-dimensional table at x, linear between its points and beyond its ends, as OpenSTA reads it.
proc table_at {axis values x} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $axis] - 2}]
    for {set index 0} {$index < $last && $x > [lindex $axis $index+1]} {incr index} {}
    set x0 [lindex $axis $index]
    set x1 [lindex $axis $index+1]
    set y0 [lindex $values $index]
    set y1 [lindex $values $index+1]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# TIMING
# Clock ports of the constraints as a dict of port and clock.
proc clock_ports {} {
    set found {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set found [get_full_name $source] [get_name $clock]
        }
    }
    return $found
}

proc data_inputs {clock_of_port} {
    set found {}
    foreach port [all_inputs] {
        if {![dict exists $clock_of_port [get_full_name $port]]} {
            lappend found $port
        }
    }
    return $found
}

# Earliest and latest arrival at every output in ps after the launching clock edge at its port, as a dict
# of {port clock edge output_edge side}, from OpenSTA's paths at the output.
proc output_arrivals {} {
    sta::find_timing_cmd 0
    set found {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach edge {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock clock_mark]} {
                        error "FLOW $name: a path tag without a clock: [string range [$path tag] 0 120]"
                    }
                    set clock_edge [expr {$clock_mark eq "^" ? "rise" : "fall"}]
                    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $clock_edge]) * 1e12}]
                    set key [list $name $clock $clock_edge $edge $side]
                    if {[dict exists $found $key]} {
                        set time [tcl::mathfunc::$side $time [dict get $found $key]]
                    }
                    dict set found $key $time
                }
                $paths finish
            }
        }
    }
    return $found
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

# Commands of a written SDC that the timing model leaves to the top: port drivers, loads and derates.
proc port_command {command} {
    return [regexp {^\s*(set_driving_cell|set_load|set_timing_derate)\s} $command]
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
        # would add its delay to every arc of the model, where the top's own driver adds it again. They
        # drop the derates too, because write_timing_model sets them aside and the early clock-to-output
        # tables are read from the same session's arrivals.
        set dropped 0
        set model_sdc [open [file join $model_folder bwv_${mode}_model.sdc] w]
        foreach command [sdc_commands $written] {
            if {[port_command $command]} {
                incr dropped
            } else {
                puts $model_sdc $command
            }
        }
        close $model_sdc
        if {!$dropped} {
            error "FLOW $written has no port driver, load or derate to drop: the constraints have changed"
        }
        puts "FLOW $dropped port drivers, loads and derates left out of the model constraints"
    }
    liberty {
        set corner $::env(FLOW_CORNER)
        set mode $::env(FLOW_MODE)
        set ::clock_tree_built 1
        read_sdc [file join $model_folder bwv_${mode}_model.sdc]
        source $::env(SET_RC_TCL)
        read_spef -corner $corner $spef

        # CHARACTERIZATION
        # One model for each pair of clock port slew and data input slew. write_timing_model measures the
        # slew axis only at the port slews that the constraints give, and the load axis from each
        # output's driving cell. The outputs' arrivals at each pair are kept for the early tables.
        set clock_of_port [clock_ports]
        set clock_ports [dict keys $clock_of_port]
        set data_inputs [data_inputs $clock_of_port]
        set models {}
        set arrivals {}
        foreach clock_slew $model_slews {
            foreach data_slew $model_slews {
                set_input_transition $clock_slew [get_ports $clock_ports]
                set_input_transition $data_slew $data_inputs
                set path [file join $model_folder bwv_${mode}_${corner}_${clock_slew}_${data_slew}.lib]
                write_timing_model -scene $corner -library_name bwv_${mode}_$corner -cell_name bwv $path
                dict set models [list $clock_slew $data_slew] [parse_liberty $path]
                dict set arrivals [list $clock_slew $data_slew] [output_arrivals]
                puts "FLOW $mode model at clock slew $clock_slew ps, data slew $data_slew ps"
            }
        }

        # TABLES
        set first_slews [list [lindex $model_slews 0] [lindex $model_slews 0]]
        set first [dict get $models $first_slews]
        set late_tables {}
        dict for {slews library} $models {
            dict set late_tables $slews [model_tables $library]
        }
        set first_tables [dict get $late_tables $first_slews]
        dict for {slews found} $late_tables {
            if {[lsort [dict keys $found]] ne [lsort [dict keys $first_tables]]} {
                error "FLOW the model at slews $slews has other arcs than the first"
            }
        }
        proc slew_class {pin} {
            return [expr {$pin in $::clock_ports ? "clock" : "data"}]
        }

        # EARLY TABLES
        # write_timing_model writes the latest clock-to-output only, so the early model is built here.
        # Each value of a latest table is the latest arrival at the output plus the change in its driver's
        # delay from the output's own load to the table's load. The early table is the late one moved by
        # the spread between the latest and the earliest arrival of the same clock edge and output edge.
        # The driver's slew is the latest path's in both.
        set capacitances {}
        dict for {pin body} [cell_pins $first] {
            dict set capacitances $pin [attribute_of $body capacitance 0]
        }
        set early_tables {}
        set largest_move 0
        dict for {slews found} $late_tables {
            dict for {table_key table} $found {
                lassign $table_key pin key name
                lassign $key related type sense
                if {$type eq "combinational"} {
                    error "FLOW $pin has an arc from the input $related, which the early model cannot give"
                }
                if {$type in {rising_edge falling_edge} && $name in {cell_rise cell_fall}} {
                    set clock [dict get $clock_of_port $related]
                    set clock_edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
                    set edge [expr {$name eq "cell_rise" ? "rise" : "fall"}]
                    set arrival_key [list $pin $clock $clock_edge $edge]
                    set latest [dict get $arrivals $slews [concat $arrival_key max]]
                    set earliest [dict get $arrivals $slews [concat $arrival_key min]]
                    lassign $table axis values
                    set at_own_load [table_at $axis $values [dict get $capacitances $pin]]
                    if {abs($at_own_load - $latest) > 0.01} {
                        error "FLOW $pin $name from $related at slews $slews: the model gives [format %.3f $at_own_load] ps\
                            at its own load, the session's latest arrival is [format %.3f $latest] ps"
                    }
                    set move [expr {$latest - $earliest}]
                    set largest_move [expr {max($largest_move, $move)}]
                    set table [list $axis [lmap value $values {expr {$value - $move}}]]
                }
                dict set early_tables $slews $table_key $table
            }
        }
        puts "FLOW largest spread between latest and earliest clock-to-output: [format %.2f $largest_move] ps"

        # A delay at one slew of its arc's own class of port, taken over every slew of the other class.
        # The arc should not depend on the other class, and the largest spread seen is printed.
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
                    set early_edge [expr {$::model_side eq "early" && $type in {rising_edge falling_edge}}]
                    set side [expr {[string match min_* $type] || $early_edge ? "min" : "max"}]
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

        set header [lindex $first 0]
        set cell [lindex [find_nodes [lindex $header 3] group cell] 0]
        set source_text "from [file normalize $flow_build/6_final.odb] and its extracted parasitics, over clock and data\
            input slews of [join $model_slews {, }] ps and the output drivers' loads, without the constraints' derates\
            and uncertainty. Arcs through the SRAM macros rest on their typical-only views and are estimates."
        set summaries [dict create \
            late "Latest timing model of bwv in $mode mode at the $corner corner: latest clock-to-output, setup\
                and hold as write_timing_model writes them, $source_text" \
            early "Earliest timing model of bwv in $mode mode at the $corner corner: earliest clock-to-output, the\
                latest tables moved by the spread between the latest and earliest arrival at each output in the\
                same OpenSTA session, with setup and hold as in the latest model, $source_text"]
        foreach model_side {late early} {
            set tables [set ${model_side}_tables]
            set largest_spread 0
            set library_name bwv_${mode}_${corner}_$model_side
            set path [file join $views $library_name.lib]
            set out [open $path.new w]
            puts $out "library ($library_name) {"
            foreach node [lindex $header 3] {
                switch [lindex $node 0] {
                    attribute {
                        set name [lindex $node 1]
                        set value [lindex $node 2]
                        if {$name eq "comment"} {
                            set value [dict get $summaries $model_side]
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
            puts "FLOW $library_name.lib: largest spread of an arc over the other class of slew [format %.2f $largest_spread] ps"
        }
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

        # NETLIST AND PARASITICS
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
        # MODELS AGAINST THE BLOCK
        # The views' SDC is read in two parts. The first is the model constraints, without port drivers,
        # loads and derates, with which the block is timed as the models were made: every clock port and
        # data input at the check slew and no load outside the block. Each output's earliest and latest
        # arrival is compared with the early and late model's clock-to-output at that clock slew and at
        # the output's own load, where the tables hold the block's arrival exactly. Each input's setup and hold
        # are the largest, over the path ends that it starts, of the data delay less the capture clock's
        # arrival plus the check's margin (the other way round for hold): the block's own required time
        # without the clock period and uncertainty, which the models leave to the top.
        set written [file join $views bwv_$mode.sdc]
        set model_commands {}
        set port_commands {}
        foreach command [sdc_commands $written] {
            if {[port_command $command]} {
                lappend port_commands $command
            } else {
                lappend model_commands $command
            }
        }
        set model_sdc [file join $model_folder bwv_${mode}_model.sdc]
        expect [expr {$model_commands eq [sdc_commands $model_sdc]}] \
            "bwv_${mode}_model.sdc, from which the models were made, is bwv_$mode.sdc less its [llength $port_commands] port drivers, loads and derates"
        set ::clock_tree_built 1
        read_sdc $model_sdc

        # A clock-to-output table joins the data slews, as the models are written, so the outputs are timed
        # at each of them. In shift mode the clock-to-output moves slightly with the data inputs' slew.
        set clock_of_port [clock_ports]
        set data_inputs [data_inputs $clock_of_port]
        set_input_transition $check_slew [get_ports [dict keys $clock_of_port]]
        set slew_position [lsearch -exact $model_slews $check_slew]
        set block_outputs {}
        foreach data_slew $model_slews {
            set_input_transition $data_slew $data_inputs
            dict for {key time} [output_arrivals] {
                if {[dict exists $block_outputs $key]} {
                    set time [tcl::mathfunc::[lindex $key end] $time [dict get $block_outputs $key]]
                }
                dict set block_outputs $key $time
            }
        }
        set_input_transition $check_slew $data_inputs

        set started [clock seconds]
        set block_inputs {}
        set unclocked 0
        set to_outputs {}
        foreach port $data_inputs {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
                    if {[$path_end is_output_delay]} {
                        lappend to_outputs $name
                        continue
                    }
                    set clock_edge [$path_end target_clk_edge]
                    if {$clock_edge eq "NULL"} {
                        incr unclocked
                        continue
                    }
                    set delay [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
                    set latency [$path_end target_clk_delay]
                    set side [$path_end min_max]
                    set value [expr {(($side eq "max" ? $delay - $latency : $latency - $delay) + [$path_end margin]) * 1e12}]
                    set key [list $name [get_name [$path_end target_clk]] [expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}] $edge $side]
                    if {[dict exists $block_inputs $key]} {
                        set value [expr {max($value, [dict get $block_inputs $key])}]
                    }
                    dict set block_inputs $key $value
                }
            }
        }
        puts "FLOW [dict size $block_inputs] input figures of the block from [llength $data_inputs] inputs in [expr {[clock seconds] - $started}] s,\
            $unclocked path ends without a capture clock left out"
        expect [expr {![llength $to_outputs]}] "no input reaches an output, which the models have no arc for[first_names [lsort -unique $to_outputs]]"

        # Port groups of the interface note. Every port must fall in exactly one.
        set port_groups {
            ingress         {^ing_t(data|keep|last|user|valid)}
            {ingress ready} {^ing_tready$}
            results         {^res_t(data|keep|last|valid)}
            {result ready}  {^res_tready$}
            {tap lane 0}    {^tap0_}
            {tap lane 1}    {^tap1_}
            {capture in}    {^cap_in\[}
            {capture out}   {^cap_out\[}
            {scan in}       {^scan_in\[}
            {scan out}      {^scan_out\[}
            {scan enable}   {^scan_en$}
            {scan mode}     {^scan_mode$}
            resets          {_rst_n$}
            clocks          {_clk$}
        }
        set group_of {}
        set ungrouped {}
        foreach {port direction} $expected_ports {
            set found {}
            foreach {group pattern} $port_groups {
                if {[regexp $pattern $port]} {
                    lappend found $group
                }
            }
            if {[llength $found] == 1} {
                dict set group_of $port [lindex $found 0]
            } else {
                lappend ungrouped $port
            }
        }
        expect [expr {![llength $ungrouped]}] "every port falls in exactly one port group[first_names $ungrouped]"

        # The tables hold the block's figure exactly at the check point and are written to 0.0001 ps, so the
        # tolerance only covers rounding.
        set tolerance 0.05
        set model_views [expr {[info exists ::env(FLOW_CHECK_MODELS)] ? $::env(FLOW_CHECK_MODELS) : $views}]
        set stats {}
        proc note {group side kind model block text} {
            global stats tolerance
            set key [list $group $side $kind]
            if {![dict exists $stats $key]} {
                dict set stats $key [dict create count 0 model {} block {} largest 0 misses {}]
            }
            set record [dict get $stats $key]
            if {$model eq "" || $block eq ""} {
                dict lappend record misses $text
            } else {
                set worst [expr {$kind eq "clock-to-output" && $side eq "early" ? "min" : "max"}]
                dict incr record count
                foreach name {model block} {
                    set value [set $name]
                    if {[dict get $record $name] ne ""} {
                        set value [tcl::mathfunc::$worst $value [dict get $record $name]]
                    }
                    dict set record $name $value
                }
                set difference [expr {abs($model - $block)}]
                dict set record largest [expr {max([dict get $record largest], $difference)}]
                if {$difference > $tolerance} {
                    dict lappend record misses "$text: model [format %.2f $model] ps, block [format %.2f $block] ps"
                }
            }
            dict set stats $key $record
        }

        set parsed {}
        foreach model_side {late early} {
            set model [parse_liberty [file join $model_views bwv_${mode}_${corner}_$model_side.lib]]
            dict set parsed $model_side $model
            set axes [template_axes $model]
            set compared {}
            dict for {pin body} [cell_pins $model] {
                set group [expr {[dict exists $group_of $pin] ? [dict get $group_of $pin] : "ungrouped"}]
                set capacitance [attribute_of $body capacitance 0]
                foreach timing [find_nodes $body group timing] {
                    lassign [arc_key $timing] related type sense
                    if {$type in {min_clock_tree_path max_clock_tree_path}} {
                        continue
                    }
                    if {![dict exists $clock_of_port $related]} {
                        note $group $model_side other "" "" "$pin has a $type arc from $related, which is no clock in $mode mode"
                        continue
                    }
                    set clock [dict get $clock_of_port $related]
                    if {[regexp {^(rising|falling)_edge$} $type -> clock_mark]} {
                        set kind clock-to-output
                        set side [expr {$model_side eq "late" ? "max" : "min"}]
                    } elseif {[regexp {^(setup|hold)_(rising|falling)$} $type -> kind clock_mark]} {
                        set side [expr {$kind eq "setup" ? "max" : "min"}]
                    } else {
                        note $group $model_side other "" "" "$pin has a $type arc, which the read-back does not compare"
                        continue
                    }
                    set clock_edge [expr {$clock_mark eq "rising" ? "rise" : "fall"}]
                    foreach table [lindex $timing 3] {
                        set name [lindex $table 1]
                        if {[lindex $table 0] ne "group" || $name ni {cell_rise cell_fall rise_constraint fall_constraint}} {
                            continue
                        }
                        lassign [dict get $axes [lindex $table 2]] index_1 index_2
                        set values [lindex [find_nodes [lindex $table 3] complex values] 0 2]
                        set columns [llength $index_2]
                        if {$kind eq "clock-to-output"} {
                            set row [lrange $values [expr {$slew_position * $columns}] [expr {($slew_position + 1) * $columns - 1}]]
                            set value [table_at $index_2 $row $capacitance]
                            set figures $block_outputs
                        } else {
                            set value [lindex $values [expr {$slew_position * $columns + $slew_position}]]
                            set figures $block_inputs
                        }
                        set edge [expr {[string match *rise* $name] ? "rise" : "fall"}]
                        set key [list $pin $clock $clock_edge $edge $side]
                        dict set compared $key 1
                        set block [expr {[dict exists $figures $key] ? [dict get $figures $key] : ""}]
                        note $group $model_side $kind $value $block "$pin $type $name from $related"
                    }
                }
            }
            foreach {kind figures} [list clock-to-output $block_outputs input $block_inputs] {
                dict for {key value} $figures {
                    lassign $key pin clock clock_edge edge side
                    if {$kind eq "clock-to-output" && $side ne [expr {$model_side eq "late" ? "max" : "min"}]} {
                        continue
                    }
                    if {![dict exists $compared $key]} {
                        set group [expr {[dict exists $group_of $pin] ? [dict get $group_of $pin] : "ungrouped"}]
                        set kind_name [expr {$kind eq "input" ? ($side eq "max" ? "setup" : "hold") : $kind}]
                        note $group $model_side $kind_name $value "" "$pin: the block has a $side $edge figure from the $clock_edge of $clock that the model has no arc for"
                    }
                }
            }
        }

        foreach {group pattern} [concat $port_groups {ungrouped {}}] {
            set found 0
            foreach model_side {late early} {
                foreach kind {clock-to-output setup hold other} {
                    set key [list $group $model_side $kind]
                    if {![dict exists $stats $key]} {
                        continue
                    }
                    incr found
                    set record [dict get $stats $key]
                    set misses [dict get $record misses]
                    set text "$group, $model_side model, $kind: [dict get $record count] figures"
                    if {[dict get $record count]} {
                        set worst [expr {$kind eq "clock-to-output" && $model_side eq "early" ? "earliest" : "largest"}]
                        append text ", $worst [format %.2f [dict get $record model]] ps against the block's\
                            [format %.2f [dict get $record block]] ps, largest difference [format %.3f [dict get $record largest]] ps"
                    }
                    expect [expr {![llength $misses]}] $text
                    foreach miss [lrange $misses 0 4] {
                        puts "    $miss"
                    }
                    if {[llength $misses] > 5} {
                        puts "    and [expr {[llength $misses] - 5}] more"
                    }
                }
            }
            if {!$found && $group ne "ungrouped"} {
                puts "FLOW $group: no arcs in $mode mode, and no timing in the block"
            }
        }

        # The rest of the views' SDC: port drivers, loads and derates.
        set port_sdc [file join $model_folder check_${mode}_${corner}_ports.sdc]
        set channel [open $port_sdc w]
        puts $channel [join $port_commands \n]
        close $channel
        read_sdc $port_sdc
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
        foreach model_side {late early} {
            set library_name bwv_${mode}_${corner}_$model_side
            set model_path [file join $model_views $library_name.lib]
            read_liberty -corner $corner $model_path
            expect [expr {[llength [get_lib_cells -quiet $library_name/bwv]] == 1}] "$library_name.lib reads back with the cell bwv"
            set model [dict get $parsed $model_side]
            set model_ports {}
            set timed 0
            dict for {pin body} [cell_pins $model] {
                lappend model_ports $pin [attribute_of $body direction]
                if {[llength [find_nodes $body group timing]]} {
                    incr timed
                }
            }
            expect [expr {[lsort -stride 2 -index 0 $model_ports] eq $expected_ports}] "$library_name.lib has the database's ports with their directions"
            expect [expr {$timed > 0}] "$library_name.lib has arcs on $timed pins"
            set cell_body [lindex [find_nodes [lindex $model 0 3] group cell] 0 3]
            set pg_pins [lsort [lmap node [find_nodes $cell_body group pg_pin] {lindex $node 2}]]
            expect [expr {$pg_pins eq [lsort [dict keys $supplies]]}] "$library_name.lib has the supply pins [dict keys $supplies] as pg_pin ($pg_pins)"
            set slew_templates 0
            foreach node [find_nodes [lindex $model 0 3] group lu_table_template] {
                if {[attribute_of [lindex $node 3] variable_1] in {input_net_transition related_pin_transition}} {
                    incr slew_templates
                }
            }
            expect [expr {$slew_templates >= 2}] "$library_name.lib tables run over input slew ($slew_templates templates)"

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
            expect [expr {$clock_arcs > 0 && $moving == $clock_arcs}] "$moving of $clock_arcs clock tree arcs of $library_name.lib change with the clock port's slew"
        }

        # The early model differs from the late one in its clock-to-output tables only, which are nowhere later.
        set late_tables [model_tables [dict get $parsed late]]
        set early_tables [model_tables [dict get $parsed early]]
        set later {}
        set differing {}
        dict for {table_key table} $late_tables {
            lassign $table_key pin key name
            set type [lindex $key 1]
            if {![dict exists $early_tables $table_key]} {
                lappend differing $pin
            } elseif {$type in {rising_edge falling_edge} && $name in {cell_rise cell_fall}} {
                foreach late_value [lindex $table 1] early_value [lindex [dict get $early_tables $table_key] 1] {
                    if {$early_value > $late_value + 1e-4} {
                        lappend later $pin
                    }
                }
            } elseif {[dict get $early_tables $table_key] ne $table} {
                lappend differing $pin
            }
        }
        expect [expr {[dict size $early_tables] == [dict size $late_tables] && ![llength $differing]}] \
            "the early and late models have the same arcs, and the same tables but for clock-to-output[first_names [lsort -unique $differing]]"
        expect [expr {![llength $later]}] "the early clock-to-output is nowhere later than the late one[first_names [lsort -unique $later]]"
    }
    default {
        error "FLOW unknown view $view"
    }
}
if {$view eq "check"} {
    if {$failures} {
        error "FLOW read-back of the views at $corner in $mode mode: $failures failures"
    }
    puts "FLOW views read back at $corner in $mode mode"
} else {
    puts "FLOW view $view written"
}
