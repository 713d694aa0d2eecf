source [file join [file dirname [info script]] setup.tcl]

read_db $flow_build/2_2_scan_swap.odb
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Follow-pin rails on M1 and M2 and straps on M9, with the block pins on M9 and stacks down to the rails.
# Rows between a macro and the core edge are about 6.6 um long, and each rail segment must cross a
# strap of its own net, so the M9 straps repeat every 5.4 um per net. That pitch is set by the
# segments, not by the drop: a 256x128 macro (1.8 mW, 2.6 mA at 0.7 V) feeds through about 190
# M4-to-M9 stacks of 46 ohm (0.7 mV), and a rail between two straps adds well under 1 mV, against
# 21 mV for 3% of the supply.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
# One cut a layer keeps each stack to a single signal track on M3 to M7, and clear of the deck's
# 45 nm V6 spacing, which the two-cut arrays that pdngen builds by default break.
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# MACRO GRID
# The fakeram supply pins are M4 stripes, and each M9 strap that crosses a macro drops a stack onto them.
# The M8 straps stay over the macros. Over rows, an M8 strap would cut off the stacks of the other
# net's rails beneath it.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 4.88 -pitch 12.96 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M9} -max_rows 1 -max_columns 1
# The deck wants wider cut spacing between M8 and M9 than pdngen gives by default.
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen

# SUPPLY CHECK
# Every instance must sit on the supply nets and every supply net must reach its pins.
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    error "FLOW unconnected supply pins: [lrange $unconnected 0 19]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_3_pdn
