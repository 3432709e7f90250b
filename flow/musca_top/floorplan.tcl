# musca_top floorplan: die and core from the tile and SRAM sizes

set db [ord::get_db]
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size musca_tile] tile_w tile_h
lassign [master_size fakeram_256x128] sram_w sram_h

# sizes in um
set edge 1.08
set channel 8.0
set sram_channel 10.0
set link_strip 10.0
set turn_strip 10.0
set north_strip 4.32
set site_w 0.054
set row_h 0.27

# The tile pitch is rounded up to a whole number of M4 and M5 tracks (0.048 um), so every tile's
# pins fall on the same tracks as its neighbour's.
set tile_pitch [expr {ceil(($tile_w + $channel) / 0.048 - 1e-6) * 0.048}]
set column [expr {4 * $sram_w + 2 * $sram_channel + $link_strip}]
set array_w [expr {7 * $tile_pitch + $tile_w}]
set core_w [expr {ceil(($column + $array_w + $turn_strip) / $site_w) * $site_w}]
set core_h [expr {ceil((2 * $tile_h + $channel + 0.1 + $north_strip) / $row_h) * $row_h}]
set die_w [expr {$core_w + 2 * $edge}]
set die_h [expr {$core_h + 2 * $edge}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $edge $edge [expr {$edge + $core_w}] [expr {$edge + $core_h}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.2f" \
    $die_w $die_h $core_w $core_h [expr {$die_w / $die_h}]]
puts [format "floorplan: tile %.3f x %.3f um at a pitch of %.3f um, column %.3f um" \
    $tile_w $tile_h $tile_pitch $column]
