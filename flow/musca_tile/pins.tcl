# Link pins on the west and east edges, clock, reset and scan at the middle of the south edge

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# link: bit i of link_in and link_out on one M4 track
set link_width [llength [get_ports {link_in[*]}]]
set first_track [expr {int(ceil(($link_edge_margin - $link_offset) / $link_pitch))}]
set last_track [expr {int(floor(($die_height - $link_edge_margin - $link_offset) / $link_pitch))}]
set step [expr {($last_track - $first_track) / ($link_width - 1)}]
set spare [expr {($last_track - $first_track) - $step * ($link_width - 1)}]
set first_track [expr {$first_track + $spare / 2}]
for {set bit 0} {$bit < $link_width} {incr bit} {
    set y [expr {$link_offset + ($first_track + $bit * $step) * $link_pitch}]
    place_pin -pin_name "link_in\[$bit\]" -layer $link_layer -location [list 0 $y] \
        -pin_size $link_pin_size -force_to_die_boundary
    place_pin -pin_name "link_out\[$bit\]" -layer $link_layer -location [list $die_width $y] \
        -pin_size $link_pin_size -force_to_die_boundary
}

# south pins: M5 tracks in the gap between power straps nearest the middle
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set middle [expr {$die_width / 2}]
set strap [expr {$core_x + $strap_offset + $strap_pitch * floor(($middle - $core_x - $strap_offset) / $strap_pitch)}]
set gap_start [expr {$strap + 2 * $strap_width + $strap_spacing + 0.2}]
set gap_end [expr {$strap + $strap_pitch - 0.2}]
set group_width [expr {([llength $south_pins] - 1) * $south_pin_spacing * $south_pitch}]
set x [expr {($gap_start + $gap_end - $group_width) / 2}]
set track [expr {int(ceil(($x - $south_offset) / $south_pitch))}]
if {$south_offset + $track * $south_pitch + $group_width > $gap_end} {
    error "pins: the south pins do not fit between two power straps"
}
foreach name $south_pins {
    place_pin -pin_name $name -layer $south_layer -location [list [expr {$south_offset + $track * $south_pitch}] 0] \
        -pin_size $south_pin_size -force_to_die_boundary
    incr track $south_pin_spacing
}

# hold every pin where it is
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        $pin setPlacementStatus FIRM
    }
}
