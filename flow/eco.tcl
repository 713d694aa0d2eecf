set flow_dir [file dirname [info script]]

# Each step runs in a session of its own. Shift-mode repair after a change of case analysis in the
# functional session left the timer unusable for repair (RSZ-1008), and the router works on a
# scratch design of its own.
proc run_step {script args} {
    foreach {name value} $args {
        set ::env($name) $value
    }
    set start [clock seconds]
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        [file join $::flow_dir $script] >@ stdout 2>@ stderr
    puts "FLOW ECO $script [lrange $args 0 1] took [expr {[clock seconds] - $start}] s"
}

# FUNCTIONAL REPAIR
# Slew, capacitance, setup and hold on the extracted parasitics, with both corners loaded.
run_step eco_repair.tcl FLOW_ECO_MODE func FLOW_ECO_SDC func \
    FLOW_ECO_INPUT 5_2_detail_route FLOW_ECO_OUTPUT 5_3_eco_func

# SHIFT HOLD REPAIR
# The flow's shift constraints leave scan_en free, so that the registers behind clock gates are timed.
set shift_sdc shift_flow
if {![file exists [file join $::env(BWV_ROOT) constraints shift_flow.sdc]]} {
    set shift_sdc shift
}
run_step eco_repair.tcl FLOW_ECO_MODE shift FLOW_ECO_SDC $shift_sdc \
    FLOW_ECO_INPUT 5_3_eco_func FLOW_ECO_OUTPUT 5_3_eco_repair

# ROUTE AND EXTRACTION
run_step eco_route.tcl

# TIMING
run_step eco_timing.tcl FLOW_ECO_SDC func
run_step eco_timing.tcl FLOW_ECO_SDC $shift_sdc
