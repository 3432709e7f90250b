# Estimate stream on the west edge, every other port on the north edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

# edges of the SRAM column and the tile array, from the placed macros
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
    if {[$master getName] eq $tile_master} {
        set array_west [expr {min($array_west, $x0)}]
        set array_east [expr {max($array_east, $x1)}]
    } else {
        set column_east [expr {max($column_east, $x1)}]
        if {$x0 < 2 * $core_margin} {
            set west_sram_bottom [expr {min($west_sram_bottom, $y0)}]
        }
    }
}

# A grade keeps every signal pin of the released top where it is: each pin is placed from the
# released LEF abstract, on its layer, with its shape, and the placer below is skipped.
if {[info exists pin_source_lef]} {
    set source [open $pin_source_lef]
    set text [read $source]
    close $source
    set placed 0
    foreach {whole name body} [regexp -all -inline -lineanchor {^  PIN (\S+)\n(.*?)^  END \1\n} $text] {
        if {[regexp {USE (POWER|GROUND)} $body]} continue
        if {![regexp {LAYER (\S+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;} $body -> layer x0 y0 x1 y1]} {
            error "pins: no shape for $name in $pin_source_lef"
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
        incr placed
    }
    set signals [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]]
    if {$placed != $signals} {
        error "pins: $placed pins placed from $pin_source_lef, the design has $signals signal ports"
    }
    puts "pins: $placed pins placed as in $pin_source_lef"
} else {

# estimate stream below the result and curve stores, next to the ingress
set_io_pin_constraint -region [format "left:%.3f-%.3f" $pin_corner_gap [expr {$west_sram_bottom - $pin_corner_gap}]] \
    -pin_names [get_ports {est_*}]

# report stream, register port, second clock, rst_cfg_n and scan chains over the column's logic channels
set north_ports [get_ports {rpt_* cfg_* clk_cfg rst_cfg_n scan_in* scan_out*}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $pin_corner_gap [expr {$column_east + 4.0}]] -pin_names $north_ports

# rst_n goes to the reset register and the stream handshakes in the west of the column.
set_io_pin_constraint -region [format "top:%.3f-%.3f" $pin_corner_gap [expr {$pin_corner_gap + 4.0}]] -pin_names [get_ports rst_n]

# clk enters above the middle of the array, at the root of the tree
set clk_x [expr {round((($array_west + $array_east) / 2 - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
place_pin -pin_name clk -layer $pin_layer_north -location [list $clk_x $die_h] -force_to_die_boundary

# scan_en reaches all sixteen tiles from the same point, beside clk
set scan_en_x [expr {$clk_x + 20 * $track_pitch}]
place_pin -pin_name scan_en -layer $pin_layer_north -location [list $scan_en_x $die_h] -force_to_die_boundary

place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_north -corner_avoidance $pin_corner_gap -min_distance $pin_min_distance
}

foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        $pin setPlacementStatus FIRM
    }
}
