# Clock tree: the builder's tree for the top's registers, an H-tree in the middle channel for the
# tiles, the SRAMs' gates hung on the register tree, then setup repair at SS and hold repair at FF

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The SRAM clock gates come off the net before the tree is built, because the builder would put
# them on a tree of their own, clocked well before the registers that their SRAMs talk to. Each
# gate drives its macro's clock pin alone.
set sram_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set pin [$inst findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [llength [[$pin getNet] getITerms]] != 2} {
        error "cts: [$inst getName] is not clocked by a clock gate of its own"
    }
    lappend sram_pins $pin
    lappend sram_gates $gate
    [$gate findITerm CLK] disconnect
}

# tile clock pins, row A tile k facing row B tile 15 - k across the middle channel
proc pin_centre {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set tiles $index $inst
}
set leaf_x {}
for {set column 0} {$column < 8} {incr column} {
    lassign [pin_centre [dict get $tiles $column] clk] x_a y_a
    lassign [pin_centre [dict get $tiles [expr {15 - $column}]] clk] x_b y_b
    lappend leaf_x [expr {($x_a + $x_b) / 2}]
    set channel_y [expr {($y_a + $y_b) / 2}]
}

# Places a clock buffer at a point, driven by the given net, and returns the net that it drives.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Tile clock pins come off the port net too: the builder clocks the column's registers from clk,
# with its gates balanced, and the tiles get the H-tree below.
set clock_net [[$block findBTerm clk] getNet]
foreach inst [dict values $tiles] {
    [$inst findITerm clk] disconnect
}
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_args
set_propagated_clock [all_clocks]

# The builder puts its root buffer wherever its sinks pull it, up to 100 um from the port, and the
# port's wire to it then slows the tiles' trunk by up to 25 ps. The root buffer goes under the port,
# so that the port drives the same short load in every run.
lassign [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] pin_box
foreach iterm [$clock_net getITerms] {
    set root [$iterm getInst]
    set width [[$root getMaster] getWidth]
    $root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width - round($track_pitch * $dbu)}] \
        [expr {[$pin_box yMin] - round($north_strip * $dbu)}]
    puts "cts: [$root getName] moved under the clock port"
}

# tile trunk
# A buffer under the port drives the trunk down the channel between tiles 3 and 4 to the root in
# the middle of the middle channel, which drives both halves of the H-tree. The buffer under the
# port is a weak one on purpose: its delay brings the tiles' flops closer to the register tree's
# arrival (see the clock plan in the floorplan).
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_top [clock_buffer clock_tile_trunk $clock_trunk_top_buffer $root_x [expr {[$pin_box yMin] - round($north_strip * $dbu)}] $clock_net]
set trunk [clock_buffer clock_tile_root $clock_trunk_buffer $root_x $channel_y $trunk_top]

# H-tree along the middle channel: two, then four buffers, each leaf between two tile columns.
# A third split under every column would put the tile pins past 245 ps.
set level [list [list $root_x $trunk]]
foreach step {1 2} {
    set next {}
    for {set branch 0} {$branch < (1 << $step)} {incr branch} {
        set span [expr {8 >> $step}]
        set members [lrange $leaf_x [expr {$branch * $span}] [expr {($branch + 1) * $span - 1}]]
        set x [expr {([lindex $members 0] + [lindex $members end]) / 2}]
        set parent [lindex $level [expr {$branch / 2}] 1]
        lappend next [list $x [clock_buffer clock_h${step}_$branch $clock_trunk_buffer $x $channel_y $parent]]
    }
    set level $next
}

# each leaf drives the four tiles of its two columns, which face each other across the channel
for {set column 0} {$column < 8} {incr column} {
    set net [lindex $level [expr {$column / 2}] 1]
    foreach index [list $column [expr {15 - $column}]] {
        [[dict get $tiles $index] findITerm clk] connect $net
    }
}

# SRAMs hang on the ungated register tree. Each SRAM's gate goes beside the leaf buffer nearest
# the macro's clock pin, driven from the same net, so that the macro is clocked with the registers
# around it and its 25 fF clock pin does not slow that leaf. Gated leaves are passed over, because
# the SRAM gate is the only gate on an SRAM's clock.
proc ungated_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match clkbuf* [$inst getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
                incr registers
            }
        }
        if {$registers} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend leaves [list $net [$iterm getInst]] }
            }
        }
    }
    return $leaves
}
set leaves [ungated_leaves $clock_net]
foreach pin $sram_pins gate $sram_gates {
    set box [$pin getBBox]
    set best_driver ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net driver
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best_driver eq "" || $distance < $best_distance} {
            set best_driver $driver
            set best_distance $distance
        }
    }
    set parent [[$best_driver findITerm A] getNet]
    lassign [$best_driver getLocation] x y
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
    $gate setLocation [expr {round($x - [[$gate getMaster] getWidth] / 2)}] $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $parent
    [$pin getNet] setSigType CLOCK
    puts "cts: [$gate getName] beside [$best_driver getName], [expr {$best_distance / 1000.0}] um from [[$pin getInst] getName]"
}
global_connect

# An SRAM far from its leaf still gets its clock well after the registers, because its gate
# drives up to 55 um of wire into a 25 fF pin. Such an SRAM gate moves up the tree a level at a
# time, at most three, until its macro is clocked within sram_clock_late of the registers' mean.
proc register_clock_mean {} {
    set arrivals {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set master [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] getName]
        if {$master eq $::tile_master || $master in $::sram_masters || [string match ICG* $master]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
proc sram_clock_arrival {pin} {
    get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise
}
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set register_mean [register_clock_mean]
    set moved 0
    foreach pin $sram_pins {
        set late [expr {[sram_clock_arrival $pin] - $register_mean}]
        if {$late <= $sram_clock_late} continue
        set input [[[[$pin getNet] getFirstOutput] getInst] findITerm CLK]
        set upper [[[[$input getNet] getFirstOutput] getInst] findITerm A]
        if {$upper eq "NULL" || [$upper getNet] eq "NULL"} continue
        $input disconnect
        $input connect [$upper getNet]
        lappend sram_grown_nets [$upper getNet]
        incr moved
        puts [format "cts: round %d, [[$pin getInst] getName] clocked %.1f ps after the registers' mean, moved up one level" $round $late]
    }
    if {!$moved} break
}
# A builder's buffer that the moves above gave SRAM gates to drive was sized for its registers
# alone, and the registers under it then arrive late (release 1.1's port register skew). Where
# tree_upsize_after_moves is set, each such buffer becomes the trunk buffer.
if {[info exists tree_upsize_after_moves] && $tree_upsize_after_moves && [info exists sram_grown_nets]} {
    foreach net [lsort -unique $sram_grown_nets] {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {![string match clkbuf* [$driver getName]] || $master eq $clock_trunk_buffer} continue
        $driver swapMaster [[ord::get_db] findMaster $clock_trunk_buffer]
        puts "cts: [$driver getName] drives moved SRAM gates, $master now $clock_trunk_buffer"
    }
}
estimate_parasitics -placement
set register_mean [register_clock_mean]
foreach pin $sram_pins {
    puts [format "cts: [[$pin getInst] getName] clocked %+.1f ps from the registers' mean of %.1f ps" [expr {[sram_clock_arrival $pin] - $register_mean}] $register_mean]
}

# Port registers are held to within 5% of the period of their mean arrival. The builder balances a
# gated branch against the free ones only coarsely, and the estimate ingress puts most of the port
# registers behind four gates of its own. A branch whose port registers arrive on average more than
# port_clock_late after the mean of all of them moves up the tree one level (about 40 ps): a gated
# branch by its gate, a free one by its leaf buffer. The limit is near a level, so that a move does
# not overshoot.
proc port_registers {} {
    set pins {}
    foreach port [get_ports {est_* rpt_* cfg_*}] {
        if {[get_property $port direction] eq "input"} {
            foreach pin [get_fanout -from $port -flat -endpoints_only] {
                foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
                    if {[get_property $clock_pin is_register_clock]} { lappend pins $clock_pin }
                }
            }
        } else {
            foreach pin [get_fanin -to $port -flat -startpoints_only] {
                if {[get_property $pin is_register_clock]} { lappend pins $pin }
            }
        }
    }
    set registers {}
    foreach pin [lsort -unique $pins] {
        set master [[sta::sta_to_db_inst [get_property $pin instance]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[lmap clock [get_property $pin clocks] { get_name $clock }] ne "clk"} continue
        lappend registers $pin
    }
    return $registers
}

# The branch of a register: the clock gate above it, else its leaf buffer.
proc clock_branch {pin} {
    set net [[[sta::sta_to_db_inst [get_property $pin instance]] findITerm CLK] getNet]
    set leaf [[$net getFirstOutput] getInst]
    set inst $leaf
    while {1} {
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} { return $leaf }
        set inst [[[$input getNet] getFirstOutput] getInst]
    }
}

proc report_port_registers {registers label} {
    set arrivals [lmap pin $registers { get_property $pin arrival_max_rise }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set branches {}
    foreach pin $registers arrival $arrivals {
        dict lappend branches [[clock_branch $pin] getName] [expr {$arrival - $mean}]
    }
    puts [format "cts: %s, %d clk port registers from %+.1f to %+.1f ps of their mean of %.1f ps" $label [llength $registers] \
        [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] $mean]
    return $branches
}

set port_pins [port_registers]
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set moved 0
    dict for {name offsets} [report_port_registers $port_pins "round $round"] {
        set late [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        if {$late <= $port_clock_late || [string match clock_* $name]} continue
        set inst [$block findInst $name]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        set upper [[[[$input getNet] getFirstOutput] getInst] findITerm A]
        if {$upper eq "NULL" || [$upper getNet] eq "NULL"} continue
        $input disconnect
        $input connect [$upper getNet]
        incr moved
        puts [format "cts: round %d, %s clocks %d port registers %.1f ps late on average, moved up one level" $round $name [llength $offsets] $late]
    }
    if {!$moved} break
}
estimate_parasitics -placement
report_port_registers $port_pins "balanced"

# The turnaround register talks only to tiles 7 and 8, so its branch is balanced to their flops
# (the clock pin plus the tile's own insertion) rather than to the column's registers. Its gate
# moves up the tree a level at a time, at most turn_clock_rounds times, while the turn's flops arrive more than
# turn_clock_late after the tiles' flops.
set turn_pins [lmap pin [get_pins -hierarchical u_turn.*/CLK] { expr {[get_property $pin is_register_clock] ? $pin : [continue]} }]
set turn_gate_pin [lindex [get_pins -hierarchical u_turn.u_gate*/CLK] 0]
set turn_gate [sta::sta_to_db_inst [get_property $turn_gate_pin instance]]
for {set round 1} {$round <= $turn_clock_rounds} {incr round} {
    estimate_parasitics -placement
    set turn_arrival [expr {[tcl::mathop::+ {*}[lmap pin $turn_pins { get_property $pin arrival_max_rise }]] / [llength $turn_pins]}]
    set tile_arrival [expr {([get_property [get_pins u_tile\[7\].u_tile/clk] arrival_max_rise] + [get_property [get_pins u_tile\[8\].u_tile/clk] arrival_max_rise]) / 2 + $tile_flop_insertion}]
    set late [expr {$turn_arrival - $tile_arrival}]
    puts [format "cts: round %d, turnaround flops at %.1f ps, tiles 7 and 8 flops at %.1f ps" $round $turn_arrival $tile_arrival]
    if {$late <= $turn_clock_late} break
    set input [$turn_gate findITerm CLK]
    set upper [[[[$input getNet] getFirstOutput] getInst] findITerm A]
    if {$upper eq "NULL" || [$upper getNet] eq "NULL"} break
    $input disconnect
    $input connect [$upper getNet]
    puts [format "cts: round %d, [$turn_gate getName] moved up one level" $round]
}

# Timing repair must not resize or move the hand-built buffers and the SRAM gates, which the
# balance above depends on.
set_dont_touch [get_cells clock_*]
set_dont_touch [lmap gate $sram_gates { get_cells [$gate getName] }]

# port budgets follow the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_clock_tree $output_dir/reports/4_cts_clock.rpt $corners
report_stage_timing $output_dir/reports/4_1_tree_timing.rpt

# setup at SS, then hold at FF with the delay cells freed
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_clock_tree $output_dir/reports/4_cts_clock.rpt $corners
report_units $output_dir/reports/4_cts_units.rpt
report_stage_timing $output_dir/reports/4_cts_timing.rpt

# insertion at SS: at each tile's clock pin, and with the tile's own insertion at every sink
set out [open $output_dir/reports/4_cts_insertion.rpt w]
set scene [expr {[llength $corners] > 1 ? {-corner ss} : {}}]
set arrivals {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set name [$inst getName]
    with_output_to_variable path { report_checks {*}$scene -from [get_pins "$name/clk"] -path_delay max -format full_clock_expanded -digits 1 }
    foreach line [split $path \n] {
        if {[string match "*/clk ($tile_master)*" $line]} {
            set arrival [lindex $line 1]
            break
        }
    }
    lappend arrivals $arrival
    puts $out [format "%-24s %7.1f ps at its clock pin" $name $arrival]
}
puts $out [format "tile clock pins %.1f to %.1f ps, limit %s ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $tile_pin_insertion_limit]
set register_late {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] getName]
    if {$master eq $tile_master || [string match ICG* $master]} continue
    dict lappend register_late [expr {$master in $sram_masters ? "SRAMs" : "registers"}] [get_property $pin arrival_max_rise]
}
dict for {group values} $register_late {
    puts $out [format "%s late %.1f to %.1f ps" $group [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
with_output_to_variable latency { report_clock_latency {*}$scene -include_internal_latency -clock clk -digits 1 }
puts $out "every sink, with the tiles' own insertion (limit $insertion_limit ps, spread $skew_limit ps):"
puts $out $latency

# The same with the late derate on both sides, which is how flat timing measures the spread.
set_timing_derate -early 1.05 -cell_delay
set_timing_derate -early 1.05 -net_delay
with_output_to_variable latency { report_clock_latency {*}$scene -include_internal_latency -clock clk -digits 1 }
puts $out "every sink, late arrivals only:"
puts $out $latency
close $out
read_sdc $::env(SDC_FILE)


source [file dirname [info script]]/enables.tcl
