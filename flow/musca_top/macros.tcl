# Tile array, SRAM column, taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc instances_of {master_name} {
    lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        $inst getName
    }]
}
proc index_of {name} {
    regexp {(\d+)\D*$} $name -> index
    return $index
}

# Moves a placed macro so that the centre of its pin on the given layer lies on a routing track,
# by the smallest step up or to the right. The layer's direction picks the axis.
proc snap_to_track {name pin layer_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set box [[$inst findITerm $pin] getBBox]
    lassign [$inst getLocation] x y
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set y [expr {$y + (($origin - $centre) % $step + $step) % $step}]
    } else {
        lassign [$grid getGridPatternX 0] origin count step
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set x [expr {$x + (($origin - $centre) % $step + $step) % $step}]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
}

# sizes from the masters, as in the floorplan
set tile_master_db [[ord::get_db] findMaster $tile_master]
set tile_w [um [$tile_master_db getWidth]]
set tile_h [um [$tile_master_db getHeight]]
set sram_w [um [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set sram_h [um [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set curve_h [um [[[ord::get_db] findMaster fakeram_256x64] getHeight]]
set tile_pitch [expr {ceil(($tile_w + $tile_channel) / $track_pitch - 1e-6) * $track_pitch}]

# SRAM column
# place_macro moves an SRAM up by at most one M4 track to put its pins on track, so the stores
# at the top of the core start one track lower.
# From the west: result and curve stores (pins east), the first estimate stack (pins west), then
# the second (pins east) and third (pins west) stacks, so each pin edge faces a logic channel.
# Bank 0 (u_est_ram 0 to 2) is the lower row and bank 1 (3 to 5) the upper one. Stacked SRAMs
# stand apart by sram_stack_gap: abutted, the router could not reach the pin next to their shared
# edge without an M4 spacing fault against the other SRAM.
set x_result $core_x
set x_stack1 [expr {$core_x + $sram_w + $sram_channel}]
set x_stack2 [expr {$x_stack1 + $sram_w}]
set x_stack3 [expr {$x_stack2 + $sram_w + $sram_channel}]
set stack_x [list $x_stack1 $x_stack2 $x_stack3]
set stack_orient {R0 MY R0}

foreach name [instances_of fakeram_256x128] {
    if {[string match *result* $name]} {
        place_macro -macro_name $name -location [list $x_result [expr {$core_top - $sram_h - $track_pitch}]] -orientation MY
        continue
    }
    set index [index_of $name]
    set x [lindex $stack_x [expr {$index % 3}]]
    set y [expr {$core_y + ($index / 3) * ($sram_h + $sram_stack_gap)}]
    place_macro -macro_name $name -location [list $x $y] -orientation [lindex $stack_orient [expr {$index % 3}]]
}
foreach name [instances_of fakeram_256x64] {
    place_macro -macro_name $name -location [list $x_result [expr {$core_top - $sram_h - $track_pitch - $sram_stack_gap - $curve_h}]] -orientation MY
}

# The gap between the banks is the only way on M2 to M4 across the estimate stacks, for the
# write data from the ingress and the read data to the Gram unit, so the placer keeps logic out
# of it. The keep-out is soft because the gap's rows end in tap cells.
set lower [[$block findInst [lindex [instances_of fakeram_256x128] 0]] getBBox]
set upper [[$block findInst [lindex [instances_of fakeram_256x128] 3]] getBBox]
set gap_keepout [odb::dbBlockage_create $block [expr {round($x_stack1 * $dbu)}] [$lower yMax] \
    [expr {round(($x_stack3 + $sram_w) * $dbu)}] [$upper yMin]]
$gap_keepout setSoft

# tile array
# Row A (tiles 0 to 7) runs west to east in R0. Row B is turned by 180 degrees and runs east to
# west (tile 8 under tile 7), so both rows' clock, reset and scan pins face the middle channel.
set array_x [expr {$x_stack3 + $sram_w + $link_strip}]
set row_a_y [expr {$core_y + $tile_h + $tile_channel}]
foreach name [instances_of $tile_master] {
    set index [index_of $name]
    if {$index < 8} {
        set x [expr {$array_x + $index * $tile_pitch}]
        place_macro -macro_name $name -location [list $x $row_a_y] -orientation R0 -exact
    } else {
        set x [expr {$array_x + (15 - $index) * $tile_pitch}]
        place_macro -macro_name $name -location [list $x $core_y] -orientation R180 -exact
    }
    snap_to_track $name {link_in[0]} M4
    snap_to_track $name clk M5
}

# Each hop must leave one tile and enter the next on the same M4 track, bit by bit.
set tiles [lsort -command {apply {{a b} {expr {[index_of $a] - [index_of $b]}}}} [instances_of $tile_master]]
set link_width [llength [lmap term [$tile_master_db getMTerms] { expr {[string match {link_in*} [$term getName]] ? 1 : [continue]} }]]
set misses 0
foreach from [lrange $tiles 0 end-1] to [lrange $tiles 1 end] {
    if {[index_of $from] == 7} continue
    for {set bit 0} {$bit < $link_width} {incr bit} {
        set out [[[$block findInst $from] findITerm "link_out\[$bit\]"] getBBox]
        set in [[[$block findInst $to] findITerm "link_in\[$bit\]"] getBBox]
        if {[$out yMin] != [$in yMin] || [$out yMax] != [$in yMax]} {
            incr misses
        }
    }
}
if {$misses} {
    error "macros: $misses link bits change track between neighbouring tiles"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        lassign [$inst getLocation] x y
        puts [format "macros: %-28s %-6s %9.3f %9.3f" [$inst getName] [$inst getOrient] [um $x] [um $y]]
    }
}

# The global placer would spread the top's logic over the channels of the array and the turn
# strip, far from the SRAMs and ports. A soft keep-out from the array's west edge to the core's
# east edge, up to the top of row A, keeps it in the column and the north band, and still lets
# the legalizer put repeaters and the tree's buffers in the channels.
set array_west [tcl::mathfunc::min {*}[lmap name $tiles { [[$block findInst $name] getBBox] xMin }]]
set array_top [tcl::mathfunc::max {*}[lmap name $tiles { [[$block findInst $name] getBBox] yMax }]]
set keepout [odb::dbBlockage_create $block $array_west [$core yMin] [$core xMax] $array_top]
$keepout setSoft

# keep-outs and taps
# Rows stop 1.08 um beside and 0.54 um above and below every macro, clear of its pin access.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
