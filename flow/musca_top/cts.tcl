# Clock tree: the builder's tree for the top's registers, an H-tree in the middle channel for the
# tiles, SRAMs hung on the register tree, then setup repair at SS and hold repair at FF

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM clock pins come off the net before the tree is built, because the builder would put
# them on a macro tree of their own, clocked well before the registers that they talk to.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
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
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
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

# SRAMs hang on the ungated register tree. Each gets a strong buffer of its own beside the nearest
# leaf buffer, driven from the same net, so that it is clocked with the registers around it and
# its 25 fF clock pin does not slow that leaf. Gated leaves are passed over, because the SRAMs'
# own clock is never gated.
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
foreach pin $sram_pins {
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
    set name clock_[regsub -all {[^A-Za-z0-9]+} [[$pin getInst] getName] _]
    lassign [$best_driver getLocation] x y
    $pin connect [clock_buffer $name $clock_trunk_buffer $x $y $parent]
    puts "cts: [[$pin getInst] getName] beside [$best_driver getName], [expr {$best_distance / 1000.0}] um away"
}
global_connect

# An SRAM far from its leaf still gets its clock well after the registers, because its buffer
# drives up to 55 um of wire into a 25 fF pin. Such an SRAM buffer moves up the tree a level at a
# time, at most three, until it is clocked within sram_clock_late of the registers' mean.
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
        set input [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
        set upper [[[[$input getNet] getFirstOutput] getInst] findITerm A]
        if {$upper eq "NULL" || [$upper getNet] eq "NULL"} continue
        $input disconnect
        $input connect [$upper getNet]
        incr moved
        puts [format "cts: round %d, [[$pin getInst] getName] clocked %.1f ps after the registers' mean, moved up one level" $round $late]
    }
    if {!$moved} break
}
estimate_parasitics -placement
set register_mean [register_clock_mean]
foreach pin $sram_pins {
    puts [format "cts: [[$pin getInst] getName] clocked %+.1f ps from the registers' mean of %.1f ps" [expr {[sram_clock_arrival $pin] - $register_mean}] $register_mean]
}

# Timing repair must not resize or move the hand-built buffers, which the balance above depends on.
set_dont_touch [get_cells clock_*]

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

