source [file join [file dirname [info script]] setup.tcl]

read_db $flow_build/3_2_scan_stitch.odb
read_mode_constraints func
# Repair keeps to the cells that synthesis may use, and may also size the scan flops.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
source $::env(FASTROUTE_TCL)
estimate_parasitics -placement

# PORT BUFFERS
# Input and output buffers land beside their pins, so the capture bus buffers sit in the outer channels.
buffer_ports -inputs -outputs

# REPAIR
# The scan enable reaches every flop; a fanout bound makes repair build it a buffer tree
# instead of one long net. The bound lives here, not in the sign-off SDC.
set_max_fanout 32 [current_design]
repair_design
estimate_parasitics -placement
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Port buffers and repair add cells, whose supply pins are tied here.
global_connect
write_stage 3_3_detail_place
