source [file join [file dirname [info script]] setup.tcl]

read_db $flow_build/2_3_pdn.odb
source $::env(FASTROUTE_TCL)

# PLACEMENT
# The macros, pins and capture columns are fixed, so placement only spreads the logic around them.
global_placement -density 0.60 -pad_left 1 -pad_right 1 -routability_driven

write_stage 3_1_global_place
