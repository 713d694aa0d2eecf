# Hand-off views of the final database, one kind per session: FLOW_VIEW is lef, liberty, spef or sdc.
set flow_root $::env(BWV_ROOT)
set flow_build $::env(BWV_BUILD)
set view $::env(FLOW_VIEW)
set views [file join $flow_build views]
file mkdir $views

# LIBRARIES
# A timing model is written with one corner loaded, because a session with both gives the fast model
# the slow corner's clock-to-output.
source $::env(PLATFORM_TCL)
if {$view eq "liberty"} {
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

read_db $flow_build/6_final.odb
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
    }
    spef {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
        if {![file exists $spef]} {
            error "FLOW no parasitics were extracted: the database is not routed"
        }
    }
    liberty {
        set corner $::env(FLOW_CORNER)
        read_mode func
        read_spef -corner $corner $spef
        write_timing_model -scene $corner -library_name bwv_$corner -cell_name bwv [file join $views bwv_$corner.lib]
    }
    sdc {
        # One mode a session: a port's input delay from the mean arrival can't be replaced by another mode's.
        set mode $::env(FLOW_MODE)
        read_mode $mode
        write_sdc -no_timestamp [file join $views bwv_$mode.sdc]
    }
    default {
        error "FLOW unknown view $view"
    }
}
puts "FLOW view $view written"
