# Outline, rows, tracks, taps and keep-outs

report_units $output_dir/reports/synth_units.rpt

# core from the synthesized cell area
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area * $core_area_factor * $core_area_correction / $core_utilization}]

set row_height 0.27
set site_width 0.054
if {[info exists core_size]} {
    # a grade keeps the released outline, whatever its synthesis gives
    lassign $core_size core_width core_height
} else {
    set core_width [expr {$site_width * round(sqrt($core_area / $core_aspect) / $site_width)}]
    set core_height [expr {$row_height * round($core_width * $core_aspect / $row_height)}]
}
puts "synthesized cells [format %.1f $cell_area] um2, core [format %.3f $core_width] x [format %.3f $core_height] um"

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $place_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# link edge keep-outs
# The bands start inside the end caps and step round the tap columns, because a blockage may not cover a fixed cell.
set core [$block getCoreArea]
set band [expr {round($link_band_width * $dbu)}]
set cap [[[ord::get_db] findMaster $tap_cell] getWidth]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set box [$inst getBBox]
    lappend taps [list [$box xMin] [$box xMax]]
}
set west [expr {[$core xMin] + $cap}]
set east [expr {[$core xMax] - $cap}]
foreach {start end} [list $west [expr {$west + $band}] [expr {$east - $band}] $east] {
    set pieces [list [list $start $end]]
    foreach tap $taps {
        lassign $tap tap_start tap_end
        set cut {}
        foreach piece $pieces {
            lassign $piece x0 x1
            if {$tap_end <= $x0 || $tap_start >= $x1} { lappend cut $piece; continue }
            if {$tap_start > $x0} { lappend cut [list $x0 $tap_start] }
            if {$tap_end < $x1} { lappend cut [list $tap_end $x1] }
        }
        set pieces $cut
    }
    foreach piece $pieces {
        lassign $piece x0 x1
        if {$x1 - $x0 < $dbu / 4} continue
        set keepout [odb::dbBlockage_create $block $x0 [$core yMin] $x1 [$core yMax]]
        $keepout setMaxDensity $link_band_density
    }
}
