# Clock gates in front of the SRAMs, on release 1.3's routed top. Each SRAM's own clock buffer gives
# way to a gate at its place, so the tree above it stays as built. Every other cell keeps its place,
# and only the nets whose pins change are routed again.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

estimate_parasitics -placement
report_stage_timing $output_dir/reports/5_3_gates_before_timing.rpt

# Hold before the change, at every endpoint near the margin, so that only the misses that the gates
# cause are mended below. Endpoints that the ECO does not reach keep their release 1.3 hold, which
# sign-off passed.
set hold_before {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 40] {
    dict set hold_before [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]
}

# places, masters and wire length before the change
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc wire_length {} {
    set total 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        incr total [[$net getWire] getLength]
    }
    return $total
}
set wire_before [wire_length]

global_route -start_incremental

set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} { lappend touched $net }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# the scan enable tree's nets, by the cells that they reach
set scan_enable_loads {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    lappend scan_enable_loads $inst
}

# Free stretches of each row: every cell but fillers and decaps takes its sites. A row is cut into
# segments between the macros, all at one height.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments {}
set taken {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend segments $y $row
    dict set taken $y {}
}
proc occupy {y x0 x1} {
    global taken
    dict lappend taken $y [list $x0 $x1]
}
proc release {y x0 x1} {
    global taken
    set spans [dict get $taken $y]
    set index [lsearch -exact $spans [list $x0 $x1]]
    dict set taken $y [lreplace $spans $index $index]
}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {[dict exists $taken $y]} { occupy $y [$box xMin] [$box xMax] }
    }
}

# The free place for a cell of this width nearest to (x, y), on the site grid, within reach rows
# above and below.
proc nearest_free {x y width reach} {
    global segments taken row_height
    set best {}
    for {set step -$reach} {$step <= $reach} {incr step} {
        set row_y [expr {$y + $step * $row_height}]
        if {![dict exists $segments $row_y]} continue
        set spans [lsort -integer -index 0 [dict get $taken $row_y]]
        foreach row [dict get $segments $row_y] {
            set site [[$row getSite] getWidth]
            set row_box [$row getBBox]
            set start [$row_box xMin]
            foreach span [concat $spans [list [list [$row_box xMax] [$row_box xMax]]]] {
                lassign $span x0 x1
                if {$x1 <= $start} continue
                set x0 [expr {min($x0, [$row_box xMax])}]
                set place [expr {min(max($x, $start), $x0 - $width)}]
                set place [expr {[$row_box xMin] + (($place - [$row_box xMin] + $site - 1) / $site) * $site}]
                if {$place >= $start && $place + $width <= $x0} {
                    set cost [expr {abs($place - $x) + abs($row_y - $y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $place $row_y [$row getOrient]]
                    }
                }
                set start [expr {max($start, $x1)}]
                if {$start >= [$row_box xMax]} break
            }
        }
    }
    return $best
}

# The enable comes from the buffered copy of the SRAM's chip enable whose driver is nearest to the
# gate. Every copy carries the same value, and the one at the macro's pin can lie 60 um or more away
# from the gate, where the enable would arrive after the gate's setup time.
proc enable_source {macro gate} {
    set net [[$macro findITerm ce_in] getNet]
    set best $net
    set best_distance {}
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set gap [distance [$driver getInst] $gate]
        if {$best_distance eq "" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $best
}

# swap each SRAM's clock buffer for a gate
set gate_master [$db findMaster $sram_gate_cell]
set gate_width [$gate_master getWidth]
set added {}
set removed {}
set swaps {}
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$macro getMaster] getName] ni $sram_masters} continue
    set clock_net [[$macro findITerm clk] getNet]
    set buffer [[driver_of $clock_net] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "eco: [$macro getName] is clocked by [$buffer getName], not by a buffer of its own"
    }
    set tree_net [[$buffer findITerm A] getNet]
    lassign [$buffer getLocation] x y
    set buffer_box [$buffer getBBox]

    set nearest {}
    foreach inst $scan_enable_loads {
        if {$nearest eq "" || [distance $buffer $inst] < [distance $buffer $nearest]} { set nearest $inst }
    }
    set scan_enable_net [[$nearest findITerm SE] getNet]

    # the buffer's own sites are free once it goes
    release $y [$buffer_box xMin] [$buffer_box xMax]
    set place [nearest_free $x $y $gate_width $eco_gate_reach]
    if {$place eq ""} {
        error "eco: no free sites within $eco_gate_reach rows of [$buffer getName]"
    }
    lassign $place cost gate_x gate_y gate_orient

    set name [regsub {u_macro$} [$macro getName] u_gate.u_icg]
    lappend removed [$buffer getName]
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer

    set gate [odb::dbInst_create $block $gate_master $name]
    $gate setOrient $gate_orient
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    occupy $gate_y $gate_x [expr {$gate_x + $gate_width}]
    set enable_net [enable_source $macro $gate]
    [$gate findITerm CLK] connect $tree_net
    [$gate findITerm GCLK] connect $clock_net
    [$gate findITerm ENA] connect $enable_net
    [$gate findITerm SE] connect $scan_enable_net
    foreach net [list $tree_net $clock_net $enable_net $scan_enable_net] { touch $net }
    lappend added $gate
    lappend swaps [list [$macro getName] [lindex $removed end] $name $x $y]
    puts [format "eco: %s gives way to %s (%s), %.3f um from its place, on %s, enable %s, test enable %s from %s" \
        [lindex $removed end] $name $sram_gate_cell [expr {$cost / double($units)}] [$tree_net getName] [$enable_net getName] \
        [$scan_enable_net getName] [$nearest getName]]
}
if {[llength $added] != 8} {
    error "eco: [llength $added] SRAM clock buffers found, 8 expected"
}

# fillers under the gates
set fillers 0
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach gate $added {
        set gate_box [$gate getBBox]
        if {[$box xMin] < [$gate_box xMax] && [$box xMax] > [$gate_box xMin] && [$box yMin] < [$gate_box yMax] && [$box yMax] > [$gate_box yMin]} {
            odb::dbInst_destroy $inst
            incr fillers
            break
        }
    }
}
puts "eco: $fillers fillers taken out under the gates"
check_placement -verbose

# The changed nets lose their wires and are routed again.
proc route_touched {} {
    global touched
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
route_touched
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing $output_dir/reports/5_3_gates_grt_timing.rpt

# Timing mends, by new cells alone. The release's cells are held, so that none is resized or moved,
# and locked, since the placer would push unlocked neighbours aside to legalize a new cell.
set before {}
set held {}
set locked {}
foreach inst [$block getInsts] {
    dict set before $inst 1
    if {$inst in $added || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
estimate_parasitics -placement

# An enable with little setup left at SS gets a buffer of its own beside its driver, so that the
# driver sees only the buffer's pin in place of the wire to the gate.
set mended {}
foreach gate $added {
    set pin [get_pins -of_objects [get_cells [$gate getName]] -filter "name == ENA"]
    set slack [expr {[[lindex [find_timing_paths -path_delay max -to $pin] 0] slack] * 1e12}]
    if {$slack >= $eco_enable_margin} continue
    set buffer [insert_buffer -buffer_cell $eco_enable_buffer -load_pins $pin -buffer_name eco_enable -net_name eco_enable]
    lappend mended [get_full_name $buffer]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    $buffer_inst setLocation {*}[[[driver_of [[$buffer_inst findITerm A] getNet]] getInst] getLocation]
    puts [format "eco: %s had %.1f ps of setup at its enable, now driven by %s" [$gate getName] $slack [get_full_name $buffer]]
}

# Hold misses that the later clocks leave get delay cells ahead of their endpoint, largest first, as
# far as setup allows. The gates' clock pins load their tree nets more than the buffers did, so the
# registers behind other gates on those nets are clocked a few ps later too.
set delay_cells [lsort -integer -decreasing -index 1 [lmap {cell cell_delay} $eco_delay_cells { list $cell $cell_delay }]]
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    set pin [$path pin]
    set slack [expr {[$path slack] * 1e12}]
    set name [get_full_name $pin]
    if {[dict exists $hold_before $name] && $slack >= [dict get $hold_before $name] - $eco_hold_loss} continue
    set need [expr {$eco_hold_margin - $slack}]
    set setup [expr {[[lindex [find_timing_paths -path_delay max -to $pin] 0] slack] * 1e12}]
    set room [expr {($setup - $eco_setup_margin) / $eco_slow_factor}]
    set delay 0.0
    set chain {}
    foreach entry $delay_cells {
        lassign $entry cell cell_delay
        while {$delay < $need && $delay + $cell_delay <= $room && $delay + $cell_delay <= $need + 11} {
            lappend chain $cell
            set delay [expr {$delay + $cell_delay}]
        }
    }
    puts "eco: [get_full_name $pin] gets [format %.0f $delay] ps of delay cells ($chain) for [format %.1f $need] ps"
    # the endpoint's own cell is held, but only its pin's net changes
    set endpoint [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set touch_flag [$endpoint isDoNotTouch]
    $endpoint setDoNotTouch 0
    # The timer's buffer insertion can leave a cell far from both ends, so each goes beside the
    # endpoint's pin, to keep the old wire as the driver's and the new one short.
    set pin_box [[$endpoint findITerm [get_property $pin lib_pin_name]] getBBox]
    foreach cell $chain {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold]
        lappend mended [get_full_name $buffer]
        [$block findInst [get_full_name $buffer]] setLocation [$pin_box xMin] [$pin_box yMin]
    }
    $endpoint setDoNotTouch $touch_flag
}

set new {}
foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
        lappend new $inst
        lappend added $inst
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
}
if {[llength $new]} {
    foreach inst $new { $inst setPlacementStatus PLACED }
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    detailed_placement
    check_placement -verbose
}
route_touched
file delete -force $output_dir/reports/5_3_gates_congestion.rpt
global_route -end_incremental -congestion_report_file $output_dir/reports/5_3_gates_congestion.rpt
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -global_routing
report_stage_timing $output_dir/reports/5_3_gates_grt_mended_timing.rpt

# detailed route of the changed nets, fill, and the router's last pass over what the fillers touch
detailed_route -output_drc $output_dir/reports/5_3_gates_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
if {[file size $output_dir/reports/5_3_gates_drc.rpt]} {
    error "eco: the detailed route left violations, see 5_3_gates_drc.rpt"
}
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $output_dir/reports/5_3_gates_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_supplies

# The ECO's size: cells added, removed, resized and moved against release 1.3's places, nets routed
# again, and wire length.
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    lassign [dict get $places_before $name] x y orient master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
}
set wire_after [wire_length]
foreach {file names} [list added [lmap inst $added { $inst getName }] removed $removed moved $moved resized $resized \
        nets [lmap net $touched { $net getName }]] {
    set out [open $output_dir/reports/5_3_gates_$file.rpt w]
    puts $out [join [lsort $names] \n]
    close $out
}
puts [format "eco: size: %d cells added, %d removed, %d resized, %d moved, %d nets routed again, wire length %.1f um against %.1f um (%+.1f um)" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $touched] \
    [expr {$wire_after / double($units)}] [expr {$wire_before / double($units)}] [expr {($wire_after - $wire_before) / double($units)}]]

estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
report_stage_timing $output_dir/reports/5_3_gates_timing.rpt
