source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_rules.tcl]

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc area_of {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# AREA BUDGET
# Cell area counts each flop as its scan twin, because the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
        continue
    }
    set twin [scan_master $inst]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
}
set target_utilization 0.54
puts [format "FLOW cells %.1f um2 after the swap, macros %.1f um2" $cell_area $macro_area]

# GEOMETRY
# The core keeps 2.16 um to the die on every side, a multiple of both the row height and the M4 pitch.
# The die is 2:1, so the core is 2 h + 4.32 wide for a height h.
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set macro_pitch 0.048                   ;# M4 track pitch, so macro pins sit on tracks
set grid_width 16.72                    ;# fakeram_256x128 and fakeram_256x64
set grid_height 84.0
set weight_height 42.0
set outer_channel 8.64                  ;# port buffers between the pins and the grid bank
set layer_channel 15.12                 ;# one grid layer's registers and read select
set weight_channel 12.96
set clock_gap 21.6                      ;# clock and reset pins with their muxes, north centre
set mouth_depth 4.32

proc core_height_for {area} {
    set height [expr {(-2.0 * $::core_margin + sqrt(4.0 * $::core_margin ** 2 + 8.0 * $area)) / 4.0}]
    return [expr {round($height / $::row_height) * $::row_height}]
}

proc snap_site {x} {
    set offset [expr {$x - $::core_lx}]
    return [expr {$::core_lx + ceil($offset / $::site_width - 1e-6) * $::site_width}]
}

proc snap_pitch {y} {
    return [expr {floor($y / $::macro_pitch + 1e-6) * $::macro_pitch}]
}

proc find_macro {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "FLOW macro $name not found in the netlist"
    }
    return $inst
}

proc put_macro {name x y orient} {
    set inst [find_macro $name]
    # A second sizing pass moves macros that the first one fixed, and odb refuses to move a FIRM one.
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend ::placed_macros $inst
}

proc add_blockage {x0 y0 x1 y1 soft} {
    set blockage [odb::dbBlockage_create $::block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    if {$soft} {
        $blockage setSoft
    }
}

proc build_floorplan {core_height} {
    global core_lx core_ly core_ux core_uy

    set core_width [expr {2.0 * $core_height + 2.0 * $::core_margin}]
    set die_height [expr {$core_height + 2.0 * $::core_margin}]
    set core_lx $::core_margin
    set core_ly $::core_margin
    set core_ux [expr {$core_lx + $core_width}]
    set core_uy [expr {$core_ly + $core_height}]

    # GRID BANKS
    # Each layer has two columns of two stacked macros, flush with the core's top and bottom.
    # The west column (MY) and the east column (R0) face each other across the layer channel.
    # u_ram0 and u_ram1 form the bottom pair, u_ram2 and u_ram3 the top pair.
    set ::placed_macros {}
    set ::channels {}
    set bank_width [expr {4.0 * $::grid_width + 2.0 * $::layer_channel}]
    set bottom_y $core_ly
    set top_y [snap_pitch [expr {$core_uy - $::grid_height}]]
    set gap [expr {$top_y - $bottom_y - $::grid_height}]
    if {$gap < 0} {
        error "FLOW core height [format %.2f $core_height] um cannot hold two stacked grid macros"
    }
    set ::columns {}
    foreach {bank first_layer bank_x} [list west 0 [expr {$core_lx + $::outer_channel}] \
                                            east 2 [expr {$core_ux - $::outer_channel - $bank_width}]] {
        set x [snap_site $bank_x]
        set ::${bank}_bank_start $x
        foreach layer [list $first_layer [expr {$first_layer + 1}]] {
            set west_x $x
            set east_x [snap_site [expr {$west_x + $::grid_width + $::layer_channel}]]
            put_macro u_grid$layer/u_ram0/u_macro $west_x $bottom_y MY
            put_macro u_grid$layer/u_ram1/u_macro $east_x $bottom_y R0
            put_macro u_grid$layer/u_ram2/u_macro $west_x $top_y MY
            put_macro u_grid$layer/u_ram3/u_macro $east_x $top_y R0
            lappend ::columns [list $layer $west_x MY] [list $layer $east_x R0]
            lappend ::channels [list $layer [expr {$west_x + $::grid_width}] $east_x]
            set x [snap_site [expr {$east_x + $::grid_width}]]
        }
        set ::${bank}_bank_end $x
    }

    # CENTRE MACROS
    # Lane 0 weights and the accumulator table stand on the north edge, either side of the clock pins.
    # Lane 1 weights stand on the south edge between the tap receivers, with scan pins below their channel.
    set centre_x0 $::west_bank_end
    set centre_x1 $::east_bank_start
    set ::centre_mid [expr {($centre_x0 + $centre_x1) / 2.0}]
    set north_y [snap_pitch [expr {$core_uy - $::weight_height}]]
    set weight_right [snap_site [expr {$::centre_mid - $::clock_gap / 2.0 - $::grid_width}]]
    set weight_left [snap_site [expr {$weight_right - $::weight_channel - $::grid_width}]]
    put_macro u_weight0/u_ram0/u_macro $weight_left $north_y MY
    put_macro u_weight0/u_ram1/u_macro $weight_right $north_y R0
    set table_x [snap_site [expr {$::centre_mid + $::clock_gap / 2.0}]]
    put_macro u_cmp/u_table/u_macro $table_x $north_y R0
    if {[$::block findInst u_weight2/u_ram0/u_macro] ne "NULL"} {
        set third_left [snap_site [expr {$table_x + $::grid_width + $::weight_channel}]]
        set third_right [snap_site [expr {$third_left + $::grid_width + $::weight_channel}]]
        put_macro u_weight2/u_ram0/u_macro $third_left $north_y MY
        put_macro u_weight2/u_ram1/u_macro $third_right $north_y R0
    }
    set south_left [snap_site [expr {$::centre_mid - $::weight_channel / 2.0 - $::grid_width}]]
    set south_right [snap_site [expr {$::centre_mid + $::weight_channel / 2.0}]]
    put_macro u_weight1/u_ram0/u_macro $south_left $bottom_y MY
    put_macro u_weight1/u_ram1/u_macro $south_right $bottom_y R0
    set ::south_macros [list $south_left [expr {$south_right + $::grid_width}]]

    # DIE AND ROWS
    initialize_floorplan -site $::env(PLACE_SITE) \
        -die_area [list 0 0 [expr {2.0 * $die_height}] $die_height] \
        -core_area [list $core_lx $core_ly $core_ux $core_uy]
    source $::env(MAKE_TRACKS)

    # GAP BLOCKAGES
    # A gap under 14 um between stacked macros is left to routing and blocked outright. Its rows stay
    # for their rails, which join the straps across the bank, and hold only taps.
    set gap_y0 [expr {$bottom_y + $::grid_height}]
    if {$gap < 14.0} {
        foreach column $::columns {
            set x [lindex $column 1]
            add_blockage $x $gap_y0 [expr {$x + $::grid_width}] $top_y 0
        }
    }

    # MOUTH BLOCKAGES
    # Soft blockages keep the placer out where the bank crossing meets a channel.
    set mouth_y0 [expr {$gap_y0 - $::mouth_depth}]
    set mouth_y1 [expr {$top_y + $::mouth_depth}]
    foreach channel $::channels {
        lassign $channel layer x0 x1
        add_blockage $x0 $mouth_y0 $x1 $mouth_y1 1
    }
    add_blockage $core_lx $mouth_y0 $::west_bank_start $mouth_y1 1
    add_blockage $::west_bank_end $mouth_y0 [expr {$::west_bank_end + $::mouth_depth}] $mouth_y1 1
    add_blockage [expr {$::east_bank_start - $::mouth_depth}] $mouth_y0 $::east_bank_start $mouth_y1 1
    add_blockage $::east_bank_end $mouth_y0 $core_ux $mouth_y1 1

    # TAPS
    tapcell -distance 25 \
        -tapcell_master $::env(TAP_CELL_NAME) \
        -endcap_master $::env(TAP_CELL_NAME) \
        -halo_width_x $::env(MACRO_ROWS_HALO_X) \
        -halo_width_y $::env(MACRO_ROWS_HALO_Y)
    set tap_area 0.0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + [area_of [$inst getMaster]]}]
        }
    }
    return $tap_area
}

# SIZING
# Taps follow the rows, so the core is sized again with the measured tap area until it settles.
set tap_area 340.0
set core_height 0.0
for {set pass 1} {$pass <= 4} {incr pass} {
    set height [core_height_for [expr {($cell_area + $tap_area + $macro_area) / $target_utilization}]]
    if {$height == $core_height} {
        break
    }
    if {$pass > 1} {
        tapcell_ripup
        foreach blockage [$block getBlockages] {
            odb::dbBlockage_destroy $blockage
        }
    }
    set core_height $height
    set tap_area [build_floorplan $core_height]
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "FLOW core %.2f x %.2f um, taps %.1f um2, starting utilization %.2f%%" \
    [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $tap_area [expr {100.0 * $utilization}]]

# MACRO CHECK
# A macro that is off the grid, outside the core or on another macro stops the flow here.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set expected 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr expected
    }
}
if {$expected != [llength $placed_macros]} {
    error "FLOW $expected macros in the netlist, [llength $placed_macros] placed"
}
set core [$block getCoreArea]
foreach inst $placed_macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "FLOW macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "FLOW macro $name is off the manufacturing grid"
    }
    foreach other $placed_macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "FLOW macro $name overlaps [$other getName]"
        }
    }
}

# PINS
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc spread_pins {names side from to} {
    set length 0.192
    set depth [expr {$length / 2.0}]
    if {$side in {north south}} {
        set layer M5
        set size [list 0.024 $length]
    } else {
        set layer M4
        set size [list $length 0.024]
    }
    set tracks [$::block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$side in {north south}} {
        set lines [$tracks getGridX]
    } else {
        set lines [$tracks getGridY]
    }
    set origin [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $origin}]
    set die [$::block getDieArea]
    set count [llength $names]
    set index 0
    foreach name $names {
        if {[$::block findBTerm $name] eq "NULL"} {
            error "FLOW port $name not found"
        }
        set along [dbu [expr {$from + ($index + 0.5) * ($to - $from) / $count}]]
        set along [expr {$origin + round(double($along - $origin) / $step) * $step}]
        switch $side {
            north {set location [list [microns $along] [expr {[microns [$die yMax]] - $depth}]]}
            south {set location [list [microns $along] $depth]}
            west {set location [list $depth [microns $along]]}
            east {set location [list [expr {[microns [$die xMax]] - $depth}] [microns $along]]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

set centre_x0 $west_bank_end
set centre_x1 $east_bank_start
set pin_margin 4.32
set clock_span 4.32
set ingress_pins [concat [bus ing_tdata 64] [bus ing_tkeep 8] ing_tlast ing_tuser ing_tvalid ing_tready]
set result_pins [concat res_tready [bus res_tdata 64] [bus res_tkeep 8] res_tlast res_tvalid]
spread_pins $ingress_pins north [expr {$centre_x0 + $pin_margin}] [expr {$centre_mid - $clock_gap / 2.0}]
spread_pins {fh_rst_n fh_clk scan_clk core_clk core_rst_n} north [expr {$centre_mid - $clock_span}] [expr {$centre_mid + $clock_span}]
spread_pins $result_pins north [expr {$centre_mid + $clock_gap / 2.0}] [expr {$centre_x1 - $pin_margin}]

# Each lane clock and reset sit in the middle of their tap pins to keep the lane tree short.
set tap0_word [bus tap0_word 66]
set tap1_word [bus tap1_word 66]
set tap0_pins [concat [lrange $tap0_word 0 32] lane0_clk lane0_rst_n [lrange $tap0_word 33 end] tap0_valid]
set tap1_pins [concat [lrange $tap1_word 0 32] lane1_clk lane1_rst_n [lrange $tap1_word 33 end] tap1_valid]
lassign $south_macros south_x0 south_x1
spread_pins $tap0_pins south [expr {$centre_x0 + $pin_margin}] [expr {$south_x0 - $pin_margin}]
spread_pins $tap1_pins south [expr {$south_x1 + $pin_margin}] [expr {$centre_x1 - $pin_margin}]

# Each chain's input and output pins are neighbours.
set scan_pins {}
for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain == 16} {
        lappend scan_pins scan_en scan_mode
    }
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $scan_pins south $south_x0 $south_x1

# Bit n of the capture bus enters and leaves at the same height.
spread_pins [bus cap_in 544] west $core_ly $core_uy
spread_pins [bus cap_out 544] east $core_ly $core_uy

foreach bterm [$block getBTerms] {
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] ni {PLACED FIRM FIXED LOCKED}} {
        error "FLOW port [$bterm getName] has no pin side"
    }
}

# CAPTURE STAGES
# R1 stands at the west edge of the centre and R2 at the east edge, so each hop is about a bank wide.
# Bit n of each stage is fixed in the row nearest the height of its pins, which keeps the bus
# straight, and the global placer builds the rest around the two columns.
proc place_capture_column {patterns x} {
    set flops {}
    foreach inst [$::block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]] && [regexp {\\\[([0-9]+)\\\]} [$inst getName] -> bit]} {
                set pin [lindex [[$::block findBTerm "cap_in\[$bit\]"] getBPins] 0]
                lappend flops [list [[$pin getBBox] yCenter] $inst]
                break
            }
        }
    }
    if {![llength $flops]} {
        error "FLOW no cells match $patterns"
    }
    set width [[scan_master [lindex $flops 0 1]] getWidth]
    set x0 [dbu $x]
    set rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x0 + $width} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    set taken {}
    foreach flop [lsort -integer -index 0 $flops] {
        lassign $flop y inst
        set best -1
        set index 0
        foreach row $rows {
            if {![dict exists $taken $index] && ($best < 0 || abs([lindex $row 0] - $y) < abs([lindex $rows $best 0] - $y))} {
                set best $index
            }
            incr index
        }
        dict set taken $best 1
        lassign [lindex $rows $best] row_y row
        set left $x0
        foreach tap [dict get $::taps_by_row $row_y] {
            lassign $tap tap_x0 tap_x1
            if {$tap_x0 < $left + $width && $tap_x1 > $left} {
                set left $tap_x1
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
    }
    puts "FLOW [llength $flops] capture flops fixed at x [format %.2f $x] um"
}
set taps_by_row [dict create]
foreach row [$block getRows] {
    dict set taps_by_row [[$row getBBox] yMin] {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set r1_x [snap_site [expr {$centre_x0 + $mouth_depth + 2.16}]]
set r2_x [snap_site [expr {$centre_x1 - $mouth_depth - 2.16 - 1.35}]]
place_capture_column {u_capture/stage1_q*} $r1_x
# Synthesis names the second stage after the ports that it drives.
place_capture_column {u_capture/stage2_q* u_capture/cap_out*} $r2_x

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_stage 2_1_floorplan
