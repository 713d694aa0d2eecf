if {$argc < 1} {
    puts stderr "usage: tclsh scripts/sim_cells.tcl OUTPUT.v \[MODEL.v ...\]"
    exit 1
}
set output [lindex $argv 0]
set extra_models [lrange $argv 1 end]
set stdcell [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]
set sources {
    asap7sc7p5t_AO_RVT_TT_201020.v
    asap7sc7p5t_INVBUF_RVT_TT_201020.v
    asap7sc7p5t_OA_RVT_TT_201020.v
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v
    asap7sc7p5t_SEQ_RVT_TT_220101.v
}

# Flops get a 20 ps clock-to-output delay. Without it a zero-delay clock tree lets a flop on a deeper
# branch capture the value its neighbour has just launched.
set clock_to_output 0.02

# The timing checks drive the delayed_ copies of the inputs, so the function reads the inputs directly.
# The ICG model comes from the project's own simulation models.
proc store_cell {cell body} {
    if {[string match ICG* $cell]} {
        return
    }
    regsub -all {delayed_([A-Za-z0-9_]+)} $body {\1} body
    if {[regexp {^(DFF|SDF)} $cell]} {
        set count [regsub -all {\tbuf \((QN?), } $body "\tbuf #($::clock_to_output) (\\1, " body]
        if {$count != 1} {
            puts stderr "sim_cells: output buffer of $cell not found"
            exit 1
        }
    }
    lappend ::modules $cell $body
}

set primitives [dict create]
set modules {}
foreach name $sources {
    set channel [open [file join $stdcell $name]]
    set text [read $channel]
    close $channel

    # UDPS
    foreach {block guard} [regexp -all -inline -- {`ifdef (_udp_def_[a-z0-9_]+)\n`else\n`define[^`]*`endif} $text] {
        dict set primitives $guard $block
    }

    # MODULES
    set found 0
    set cell ""
    foreach line [split $text \n] {
        if {[regexp {^module ([A-Za-z0-9]+)_ASAP7_75t_R (.*)$} $line -> cell header]} {
            set body "$header\n"
            set timing 0
            incr found
        } elseif {$cell eq ""} {
            continue
        } elseif {[string match "endmodule*" $line]} {
            if {!$timing} {
                puts stderr "sim_cells: $cell in $name has no timing section"
                exit 1
            }
            store_cell $cell $body
            set cell ""
        } elseif {[string match "*// Timing*" $line]} {
            set timing 1
        } elseif {!$timing} {
            append body "$line\n"
        }
    }
    if {!$found} {
        puts stderr "sim_cells: no cell modules in $name"
        exit 1
    }
}

# OUTPUT
# The kit ships RVT models only, so every cell is repeated for the L and SL flavours.
set channel [open $output w]
puts $channel "`timescale 1ns/10ps"
dict for {guard block} $primitives {
    puts $channel $block
}
foreach flavour {L R SL} {
    foreach {cell body} $modules {
        puts $channel "module ${cell}_ASAP7_75t_$flavour $body\nendmodule"
    }
}
# Further models are appended without their specify blocks, because Icarus cannot parse the
# edge-sensitive path of the fakeram models.
foreach name $extra_models {
    set source [open $name]
    set text [read $source]
    close $source
    regsub -all {\n\s*specify\n.*?\n\s*endspecify} $text {} text
    puts $channel $text
}
close $channel
puts "sim_cells: [expr {[llength $modules] / 2}] cells in 3 flavours, [dict size $primitives] primitives written to $output"
