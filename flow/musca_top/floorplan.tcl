# Outline from the tile and SRAM sizes

report_units $output_dir/reports/synth_units.rpt

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size $tile_master] tile_width tile_height
lassign [master_size fakeram_256x128] sram_width sram_height

# The tile pitch is a whole number of M4 and M5 tracks, so that every tile's pins fall on the
# same tracks as its neighbour's.
set tile_pitch [expr {ceil(($tile_width + $tile_channel) / $track_pitch - 1e-6) * $track_pitch}]
set column [expr {4 * $sram_width + 2 * $sram_channel + $link_strip}]
set array_width [expr {7 * $tile_pitch + $tile_width}]
set array_height [expr {2 * $tile_height + $tile_channel}]
set core_width [expr {$site_width * ceil(($column + $array_width + $turn_strip) / $site_width)}]
set core_height [expr {$row_height * ceil(($array_height + 0.1 + $north_strip) / $row_height)}]
# A build that keeps an earlier release's outline around smaller tiles (held_core_size) takes that
# core: the array still packs from the column, and the length that the tiles freed stays at the east
# end, the height above the north strip.
if {[info exists held_core_size]} {
    lassign $held_core_size held_width held_height
    if {$held_width < $core_width || $held_height < $core_height} {
        error [format "floorplan: column, array and strips need %.3f x %.3f um, more than the held core" $core_width $core_height]
    }
    puts [format "floorplan: held core, %.3f um free at the east end and %.3f um in the north band" \
        [expr {$held_width - $core_width}] [expr {$held_height - $core_height}]]
    set core_width $held_width
    set core_height $held_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $place_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.2f" \
    $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]
puts [format "floorplan: tile %.3f x %.3f um at a pitch of %.3f um, array %.3f x %.3f um, column %.3f um" \
    $tile_width $tile_height $tile_pitch $array_width $array_height $column]
