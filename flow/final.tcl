source [file join [file dirname [info script]] setup.tcl]

read_db $flow_build/5_3_eco.odb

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
