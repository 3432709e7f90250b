# musca_top pins: estimate stream west, everything else north

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

# edges of the SRAM column and the tile array, from the placed macros
set sram_top 0.0
set column_east 0.0
set west_sram_bottom $die_h
set array_west $die_w
set array_east 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    if {[$master getName] eq "musca_tile"} {
        set array_west [expr {min($array_west, $x0)}]
        set array_east [expr {max($array_east, $x1)}]
    } else {
        set column_east [expr {max($column_east, $x1)}]
        if {$x0 < 2.0} {
            set west_sram_bottom [expr {min($west_sram_bottom, $y0)}]
        }
    }
}

# Estimate pins sit on the west edge below the result and curve stores, next to the ingress.
set_io_pin_constraint -region [format "left:%.3f-%.3f" 2.0 [expr {$west_sram_bottom - 6.0}]] \
    -pin_names [get_ports {est_valid est_data[*] est_last}]

# Report stream, register port, the second clock, resets and scan sit on the north edge over the
# column's logic channels, beside the selector, formatter and register block.
set north_ports [get_ports {rpt_* cfg_* clk_cfg rst_cfg_n scan_*}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" 18.0 [expr {$column_east + 4.0}]] -pin_names $north_ports

# est_ready and rpt_valid are gated by the raw rst_n, a path from port to port with only 15% of
# the period left, so rst_n takes the north-west corner and est_ready the top of the west group.
set_io_pin_constraint -region "top:2.0-6.0" -pin_names [get_ports rst_n]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$west_sram_bottom - 6.0}] [expr {$west_sram_bottom - 2.0}]] \
    -pin_names [get_ports est_ready]

# clk enters above the middle of the array, at the root of the tree.
set clk_x [expr {round((($array_west + $array_east) / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clk_x $die_h] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.288
