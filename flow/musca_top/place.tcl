# Global placement, scan stitching, port buffers, repair and detailed placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# turnaround register
# u_turn sits in the turn strip east of the array, and its flops are packed around the height of the
# middle channel, where the wire from tile 7's link_out down to tile 8's link_in is cut in half. The
# bits whose pins lie furthest from the channel get the slots nearest it, so that no hop is much over
# half the longest turn. The cells stay fixed through global placement and are legalized with the rest.
proc pin_y {iterm} {
    set box [$iterm getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}
proc tile_pin_y {net pin_pattern} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::tile_master && [string match $pin_pattern [[$iterm getMTerm] getName]]} {
            return [pin_y $iterm]
        }
    }
    return ""
}
set tile_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $tile_master ? [$inst getBBox] : [continue]} }]
set array_east [tcl::mathfunc::max {*}[lmap box $tile_boxes { $box xMax }]]
set row_a_bottom [tcl::mathfunc::max {*}[lmap box $tile_boxes { $box yMin }]]
set row_b_top [tcl::mathfunc::min {*}[lmap box $tile_boxes { $box yMax }]]
set turn_middle [expr {($row_a_bottom + $row_b_top) / 2}]
set core [$block getCoreArea]

# each member with its span between the two tile pins; the inverter after a flop goes with it
set turn_members {}
foreach inst [$block getInsts] {
    if {![string match u_turn.* [$inst getName]]} continue
    set span 0
    set followers {}
    if {[[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL"} {
        set above [tile_pin_y [[$inst findITerm D] getNet] link_out*]
        set flop_output [[$inst findITerm QN] getNet]
        set below [tile_pin_y $flop_output link_in*]
        if {$below eq "" && $flop_output ne "NULL"} {
            foreach iterm [$flop_output getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(INV|BUF)} [[$load getMaster] getName]]} continue
                lappend followers $load
                set below [tile_pin_y [[lindex [lmap term [$load getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet] link_in*]
            }
        }
        if {$above ne "" && $below ne ""} { set span [expr {$above - $below}] }
    }
    lappend turn_members [list $span $inst $followers]
}

# Slots in rows outwards from the middle channel, each row filled from the array's side. The slots
# sit on the site and row grid in the rows' own orientation, so the cells stay fixed to the end:
# when they were legalized with the rest, repair buffers in the full strip pushed some of them
# into the channel between tiles 6 and 7.
set site [expr {round($site_width * $dbu)}]
set slot_width [expr {$site * int(ceil(1.6 / $site_width))}]
set row_pitch [expr {round($row_height * $dbu)}]
set first_x [expr {[$core xMin] + $site * int(ceil(double($array_east + round(([lindex $macro_halo 0] + 0.5) * $dbu) - [$core xMin]) / $site))}]
# The strip ends at the core's east edge, or, in a held core around smaller tiles, one turn strip east
# of the array, so that the turn's hops stay as long as the outline was made for and the freed length
# stays free.
set strip_end [$core xMax]
if {[info exists held_core_size]} {
    set strip_end [expr {min($strip_end, $array_east + round($turn_strip * $dbu))}]
}
set per_row [expr {max(1, ($strip_end - round(0.5 * $dbu) - $first_x) / $slot_width)}]
set middle_row [expr {round(double($turn_middle - [$core yMin]) / $row_pitch)}]
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
# A slot that would cover a tap cell is passed over: with a strip wider than the turn strip (tiles
# smaller than the outline was made for), the slots reach the taps' columns.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
}
proc slot_place {slot} {
    global core middle_row per_row row_pitch first_x slot_width
    set row [expr {$slot / $per_row}]
    set y [expr {[$core yMin] + ($middle_row + ($row + 1) / 2 * ($row % 2 ? 1 : -1)) * $row_pitch}]
    list [expr {$first_x + ($slot % $per_row) * $slot_width}] $y
}
proc slot_on_tap {slot} {
    lassign [slot_place $slot] x y
    if {![dict exists $::taps $y]} { return 0 }
    foreach span [dict get $::taps $y] {
        lassign $span tap_min tap_max
        if {$x < $tap_max && $x + $::slot_width > $tap_min} { return 1 }
    }
    return 0
}
set turn_cells {}
set slot 0
set skipped 0
foreach member [lsort -real -decreasing -index 0 $turn_members] {
    lassign $member span inst followers
    while {[slot_on_tap $slot]} {
        incr slot
        incr skipped
    }
    lassign [slot_place $slot] x y
    foreach cell [concat [list $inst] $followers] {
        $cell setOrient [dict get $row_orient $y]
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        lappend turn_cells $cell
        incr x [[$cell getMaster] getWidth]
    }
    incr slot
}
puts "place: [llength $turn_cells] turnaround cells in $slot slots, [expr {($slot + $per_row - 1) / $per_row}] rows around the middle channel, $skipped slots passed over for taps"

# first placement, for the chain order
global_placement -density $place_density -pad_left 1 -pad_right 1

proc pin_location {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {inst point} {
    lassign [$inst getLocation] x y
    expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

# Takes the given number of flops nearest a point out of the pool, nearest first.
proc take_nearest {pool_name point count} {
    upvar $pool_name pool
    set keyed [lsort -integer -index 0 [lmap flop $pool { list [distance $flop $point] $flop }]]
    set taken {}
    foreach entry $keyed {
        if {[llength $taken] == $count} break
        set flop [lindex $entry 1]
        if {[string match *_sync.stage* [$flop getName]]} continue
        lappend taken $flop
    }
    set pool [lmap flop $pool { expr {$flop in $taken ? [continue] : $flop} }]
    return $taken
}

# Threads a net through the scan inputs of the flops in order and returns the net of the last output.
proc thread_chain {block index net flops} {
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${index}_[$flop getName]"]
            $output connect $net
        }
    }
    return $net
}

# flops of each clock, by the port that their clock net starts from before the tree
set clk_flops {}
set cfg_flops {}
set cfg_clock [[$block findBTerm clk_cfg] getNet]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm SI] eq "NULL"} continue
    if {[[$inst findITerm CLK] getNet] eq $cfg_clock} {
        lappend cfg_flops $inst
    } else {
        lappend clk_flops $inst
    }
}

# The turnaround's flops join chains 7 and 8 right after their tiles, whose scan pins lie beside the
# turn strip, so that no chain runs from the column out to the strip and back.
set turn_flops [lmap flop $clk_flops { expr {[string match u_turn.* [$flop getName]] ? $flop : [continue]} }]
set clk_flops [lmap flop $clk_flops { expr {$flop in $turn_flops ? [continue] : $flop} }]
set turn_order [serpentine $turn_flops [expr {round($scan_band_width * $dbu)}]]
set turn_half [expr {[llength $turn_order] / 2}]
set turn_runs [dict create 7 [lrange $turn_order 0 [expr {$turn_half - 1}]] 8 [lrange $turn_order $turn_half end]]

# Chains 0 to 15: tile k's two chains straight from scan_in[k], a share of the column's clk flops,
# and a few clk flops at scan_out[k], so that the port meets its func budget. The tile's scan_in
# stays on the port, as in the RTL, so the tiles' inputs in function equal the RTL's; the SDC cuts
# that path in func, where it is never captured.
set ports {}
for {set chain 0} {$chain < 16} {incr chain} {
    dict set ports $chain in [pin_location [$block findBTerm "scan_in\[$chain\]"]]
    dict set ports $chain out [pin_location [$block findBTerm "scan_out\[$chain\]"]]
}
set exits {}
for {set chain 0} {$chain < 16} {incr chain} {
    dict set exits $chain [lreverse [take_nearest clk_flops [dict get $ports $chain out] $scan_port_flops]]
}

# The rest of the column's flops go in one serpentine, cut into sixteen runs from west to east,
# and the chains take them in the order of their scan_out pins.
set core [$block getCoreArea]
set ordered [serpentine $clk_flops [expr {round($scan_band_width * $dbu)}]]
set share [expr {([llength $ordered] + 15) / 16}]
set by_port [lsort -integer -index 1 [lmap chain [dict keys $ports] { list $chain [lindex [dict get $ports $chain out] 0] }]]
set run 0
foreach entry $by_port {
    set chain [lindex $entry 0]
    set members [lrange $ordered [expr {$run * $share}] [expr {($run + 1) * $share - 1}]]
    set exit_point [[lindex [dict get $exits $chain] 0] getLocation]
    if {[llength $members] > 1 && [distance [lindex $members 0] $exit_point] < [distance [lindex $members end] $exit_point]} {
        set members [lreverse $members]
    }
    dict set runs $chain $members
    incr run
}

for {set chain 0} {$chain < 16} {incr chain} {
    set tile [$block findInst "u_tile\[$chain\].u_tile"]
    set tile_out_net [[$tile findITerm "scan_out\[1\]"] getNet]
    set out_term [$block findBTerm "scan_out\[$chain\]"]

    # The tile's output net kept the port's name, which the netlist writer would merge back into the
    # port, so it is renamed once the port leaves it.
    $out_term disconnect
    $tile_out_net rename "tile${chain}_scan_out"
    set top_flops [concat [expr {[dict exists $turn_runs $chain] ? [dict get $turn_runs $chain] : {}}] [dict get $runs $chain] [dict get $exits $chain]]
    set last [thread_chain $block $chain $tile_out_net $top_flops]
    $out_term connect $last
    puts "scan: chain $chain holds [llength $top_flops] top flops after tile $chain"
}

# Chain 16 holds the clk_cfg flops and ends on the one nearest scan_out[16] that is no synchronizer stage.
set out_point [pin_location [$block findBTerm "scan_out\[16\]"]]
set last_flop [take_nearest cfg_flops $out_point 1]
set in_term [$block findBTerm "scan_in\[16\]"]
if {[$in_term getNet] eq "NULL"} {
    $in_term connect [odb::dbNet_create $block "scan_in\[16\]"]
}
stitch_chain $block 16 [concat [serpentine $cfg_flops [expr {round($scan_band_width * $dbu)}]] $last_flop]
puts "scan: chain 16 holds [expr {[llength $cfg_flops] + 1}] clk_cfg flops"

# The last stage of the tile reset pipeline goes to the middle of the middle channel, so that its
# reset reaches all sixteen tiles within the tiles' 450 ps input budget. The keep-out over the
# array would otherwise hold it in the column, 530 um from tiles 7 and 8. It stays fixed through
# the timing-driven placement and is legalized with the rest, together with the inverter that
# turns the scan flop's QN into the reset.
set tile_reset [[[$block findInst "u_tile\[0\].u_tile"] findITerm rst_n] getNet]
set array_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $tile_master ? [$inst getBBox] : [continue]} }]
set middle_x [expr {([tcl::mathfunc::min {*}[lmap box $array_boxes { $box xMin }]] + [tcl::mathfunc::max {*}[lmap box $array_boxes { $box xMax }]]) / 2}]
set row_a_bottom [tcl::mathfunc::max {*}[lmap box $array_boxes { $box yMin }]]
set middle_y [expr {$row_a_bottom - round($tile_channel * $dbu / 2)}]
set reset_cells {}
set net $tile_reset
while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    $driver setLocation $middle_x $middle_y
    $driver setPlacementStatus FIRM
    lappend reset_cells $driver
    puts "place: [$driver getName] moved to the middle channel"
    if {[[$driver getMaster] isSequential]} break
    set net [[$driver findITerm A] getNet]
}

# timing-driven placement with the chains in
global_placement -incremental -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
write_db $output_dir/3_1_gpl.odb
write_def $output_dir/3_1_gpl.def
write_verilog $output_dir/3_1_gpl.v
check_constraints $output_dir/reports/3_1_check_setup.rpt

foreach cell $reset_cells { $cell setPlacementStatus PLACED }

# buffers at the ports, electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The buffer command passes over an input that only reaches logic through a clock gate's enable
# (est_valid); later repair happened to buffer it in releases 1.1 and 1.2. A build that sets
# buffer_all_inputs gives every data input without a port buffer one here.
if {[info exists buffer_all_inputs] && $buffer_all_inputs} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk clk_cfg}} continue
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} { set buffered 1 }
        }
        if {!$buffered && [llength [$net getITerms]]} {
            insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name [string map {[ _ ] _} input_[$bterm getName]]
            puts "place: port buffer added on [$bterm getName]"
        }
    }
}

# Later repair may merge a port buffer into the logic behind it, which would leave the port on a
# gate, so the port buffers are kept as placed here.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
repair_design -max_wire_length $max_wire_length
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

# setup at SS with ideal clocks; the column's logic sits between SRAM stacks, so long wires are common
repair_timing -setup -setup_margin $setup_margin

set_placement_padding -global -left 1 -right 1
# the turnaround's cells are packed in fixed slots and keep no sites free between them
set_placement_padding -instances [get_cells [lmap cell $turn_cells { $cell getName }]] -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# timing at SS with ideal clocks
estimate_parasitics -placement
write_verilog $output_dir/3_place.v
report_units $output_dir/reports/3_place_units.rpt
report_stage_timing $output_dir/reports/3_place_timing.rpt
