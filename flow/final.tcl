source [file join [file dirname [info script]] setup.tcl]

# The ECO stage's database, or the one that FLOW_FINAL_FROM names when a run goes to GDS without it.
set start 5_3_eco
if {[info exists ::env(FLOW_FINAL_FROM)]} {
    set start $::env(FLOW_FINAL_FROM)
}
read_db $flow_build/$start.odb
puts "FLOW final stage from $start"

# FILL
# Every row is filled so that the wells and rails run unbroken.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# VIEWS
# The GDS merge reads the DEF from the flow's own results folder, where its technology file finds the LEFs.
write_stage 6_final
write_def [file join $::env(RESULTS_DIR) 6_final.def]
write_verilog -remove_cells $::env(FILL_CELLS) [file join $flow_build 6_final.v]
