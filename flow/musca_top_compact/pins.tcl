# Release 1.3's pins in the derived outline: the estimate stream on the west edge moves down with
# the curve store, the north pins keep their layer and x on the new north edge, and clk and scan_en
# go above the middle of the array

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_h [expr {double([[$block getDieArea] yMax]) / $dbu}]

# edges of the tile array and the curve store, from the placed macros
set array_west Inf
set array_east 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $tile_master} {
        set array_west [expr {min($array_west, double([$box xMin]) / $dbu)}]
        set array_east [expr {max($array_east, double([$box xMax]) / $dbu)}]
    } elseif {$master eq "fakeram_256x64"} {
        set curve_bottom [expr {double([$box yMin]) / $dbu}]
    }
}

# The west pins keep their M4 tracks relative to the curve store above them.
set west_shift [expr {$held_curve_bottom - $curve_bottom}]
set tracks [expr {$west_shift / $track_pitch}]
if {abs($tracks - round($tracks)) > 1e-6} {
    error [format "pins: the curve store moved %.3f um, not a whole number of M4 tracks" $west_shift]
}
puts [format "pins: curve store bottom at %.3f um, west pins down %.3f um (%d M4 tracks)" $curve_bottom $west_shift [expr {round($tracks)}]]

set clk_x [expr {round((($array_west + $array_east) / 2 - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
set moved_x [dict create clk $clk_x scan_en [expr {$clk_x + 20 * $track_pitch}]]

set source [open $pin_source_lef]
set text [read $source]
close $source
set placed 0
foreach {whole name body} [regexp -all -inline -lineanchor {^  PIN (\S+)\n(.*?)^  END \1\n} $text] {
    if {[regexp {USE (POWER|GROUND)} $body]} continue
    if {![regexp {LAYER (\S+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;} $body -> layer x0 y0 x1 y1]} {
        error "pins: no shape for $name in $pin_source_lef"
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$layer eq $pin_layer_west} {
        set y [expr {$y - $west_shift}]
    } elseif {$layer eq $pin_layer_north} {
        if {[dict exists $moved_x $name]} {
            set x [dict get $moved_x $name]
            puts [format "pins: %s from x %.3f to %.3f um" $name [expr {($x0 + $x1) / 2}] $x]
        }
        set y $die_h
    } else {
        error "pins: $name on $layer, neither the west nor the north layer"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
    incr placed
}
set signals [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]]
if {$placed != $signals} {
    error "pins: $placed pins placed from $pin_source_lef, the design has $signals signal ports"
}
puts "pins: $placed pins placed from $pin_source_lef"

foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        $pin setPlacementStatus FIRM
    }
}
