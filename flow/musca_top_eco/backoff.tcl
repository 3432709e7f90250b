# The back-off patch on release 1.0's routed top. The plan from cones.py names the endpoints whose
# cones change, the new registers and the patched netlist's cone cells. Every other instance keeps
# its place, the clock tree keeps its buffers, and only the nets that the patch touches are routed
# again.

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PLAN)

estimate_parasitics -placement
report_stage_timing $output_dir/reports/5_3_backoff_before_timing.rpt
global_route -start_incremental

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

proc is_physical {inst} {
    regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} { lappend touched $net }
}

# nets named by the plan
set created {}
proc reference_net {reference} {
    global block created
    lassign $reference kind name pin
    switch $kind {
        port {
            set net [[$block findBTerm $name] getNet]
        }
        net {
            set net [$block findNet $name]
        }
        pin {
            set iterm [[$block findInst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_net_[llength $created]_[string map {. _ [ _ ] _ $ _} $name]"]
                $iterm connect $net
                dict set created [$net getName] $net
            }
        }
        new {
            if {![dict exists $created $name]} {
                dict set created $name [odb::dbNet_create $block $name]
            }
            set net [dict get $created $name]
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net for $reference"
    }
    touch $net
    return $net
}

# new registers, as scan flops
set twins {}
foreach {plain twin} $scan_twins { dict set twins $plain $twin }
set registers {}
foreach entry $eco_registers {
    lassign $entry name master siblings pins
    regexp {^([A-Z]+)(x.*)$} $master -> plain suffix
    set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]$suffix] [string map {[ \\[ ] \\]} $name]]
    lappend registers [list $inst $siblings]
}
set added [lmap entry $registers { lindex $entry 0 }]

# new cone cells, named in their unit
foreach entry $eco_cells {
    lassign $entry name master
    regexp {^(.*\.)?_?([0-9]+)_?$} $name -> unit number
    set inst [odb::dbInst_create $block [$db findMaster $master] "${unit}eco_$number"]
    if {$inst eq "NULL"} {
        error "eco: cannot create ${unit}eco_$number ($master)"
    }
    lappend added $inst
}
foreach entry $eco_cells inst [lrange $added [llength $registers] end] {
    foreach connection [lindex $entry 2] {
        lassign $connection pin reference
        [$inst findITerm $pin] connect [reference_net $reference]
    }
}
foreach entry $eco_registers register $registers {
    set inst [lindex $register 0]
    foreach connection [lindex $entry 3] {
        lassign $connection pin reference
        [$inst findITerm $pin] connect [reference_net $reference]
    }
}
puts "eco: [llength $registers] registers and [expr {[llength $added] - [llength $registers]}] cone cells added"

# Gates that drive nothing once a net has lost its loads go, back to the registers.
set removed {}
proc sweep {work} {
    global removed touched
    set destroyed {}
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        if {[dict exists $destroyed $net]} continue
        if {[$net isSpecial] || [loads $net]} {
            touch $net
            continue
        }
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[is_register $inst] || [is_physical $inst]} {
                touch $net
                continue
            }
            set used 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [loads [$iterm getNet]]} {
                    set used 1
                }
            }
            if {$used} {
                touch $net
                continue
            }
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
                    lappend work $input
                }
            }
            lappend removed [$inst getName]
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
        set index [lsearch -exact $touched $net]
        if {$index >= 0} { set touched [lreplace $touched $index $index] }
        dict set destroyed $net 1
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
    }
}

# Old cones: each changed endpoint moves to its new net, and the old cone is swept. The new cones
# are joined first, so that logic they share with the old stays.
set work {}
foreach entry $eco_changed {
    lassign $entry name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    lappend work [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net $reference]
}
sweep $work
puts "eco: [llength $removed] cells of the old cones removed"


# First places: the mean of the placed cells on each new cell's nets, a few rounds so that new
# cells joined only to new cells settle too.
set places {}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $places $neighbour]} {
                    lassign [dict get $places $neighbour] x y
                } elseif {[$neighbour getPlacementStatus] ne "NONE" && $neighbour ni $added} {
                    lassign [$neighbour getLocation] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $places $inst]} {
        error "eco: no place for [$inst getName]"
    }
    $inst setLocation {*}[dict get $places $inst]
    $inst setPlacementStatus PLACED
}

# Each new register hangs on the clock leaf and scan enable net of its nearest sibling, a register
# of the release on the same gated clock.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
foreach register $registers {
    lassign $register inst siblings
    set nearest {}
    foreach name $siblings {
        set sibling [$block findInst $name]
        if {$sibling eq "NULL"} continue
        if {$nearest eq "" || [distance $inst $sibling] < [distance $inst $nearest]} {
            set nearest $sibling
        }
    }
    foreach pin {CLK SE} {
        set net [[$nearest findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    puts "eco: [$inst getName] clocked with [$nearest getName] on [[[$nearest findITerm CLK] getNet] getName]"
}

# Scan: the chains as stitched, from each scan_in port to its scan_out port through flops and tiles.
# Hold buffers sit between many links, so each step looks through buffers for the next scan input,
# and returns the first pin on the way with the scan input.
proc chain_next {net} {
    set queue [list [list $net {}]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net first
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list [expr {$first eq "" ? $bterm : $first}] $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
                return [list [expr {$first eq "" ? $iterm : $first}] $iterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$first eq "" ? $iterm : $first}]]
                }
            }
        }
    }
    error "eco: a scan chain ends at [$net getName]"
}

set chain_of {}
set next_of {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous {}
    while {1} {
        lassign [chain_next $net] first step
        if {$previous ne ""} { dict set next_of $previous $step }
        if {[string match *BTerm* $step]} break
        set inst [$step getInst]
        if {[[$inst getMaster] isBlock]} {
            regexp {\[([0-9]+)\]} [[$step getMTerm] getName] -> index
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            set previous {}
            continue
        }
        dict set chain_of $inst $chain
        set previous $inst
        set net [[$inst findITerm QN] getNet]
    }
}
puts "eco: [dict size $chain_of] flops of the top traced in $scan_chains chains"
set centre_x 0
set centre_y 0
foreach register $registers {
    lassign [[lindex $register 0] getLocation] x y
    set centre_x [expr {$centre_x + $x / [llength $registers]}]
    set centre_y [expr {$centre_y + $y / [llength $registers]}]
}
set host {}
set host_distance {}
dict for {inst chain} $chain_of {
    if {$chain >= 16 || [string match $eco_sync_pattern [$inst getName]] || ![dict exists $next_of $inst]} continue
    lassign [$inst getLocation] x y
    set gap [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$host eq "" || $gap < $host_distance} {
        set host $inst
        set host_distance $gap
    }
}
set chain [dict get $chain_of $host]

# new registers after the host, nearest first
set order {}
set last $host
set left [lmap register $registers { lindex $register 0 }]
while {[llength $left]} {
    set best [lindex $left 0]
    foreach inst $left {
        if {[distance $last $inst] < [distance $last $best]} { set best $inst }
    }
    lappend order $best
    set index [lsearch -exact $left $best]
    set left [lreplace $left $index $index]
    set last $best
}
# The host's successor moves to the last new register. Hold buffers that fed only the successor
# are swept; the repair below mends the new hops.
set successor [dict get $next_of $host]
set old_net [$successor getNet]
set net [[$host findITerm QN] getNet]
touch $net
$successor disconnect
foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    touch $net
}
$successor connect $net
sweep [list $old_net]
puts "eco: chain $chain takes the [llength $order] new registers after [$host getName]"

# Clock buffers resized in place (see the settings), so the tree keeps its cells and places
set resized {}
foreach {name master} $eco_clock_resizes {
    set inst [$block findInst $name]
    puts "eco: $name from [[$inst getMaster] getName] to $master"
    $inst swapMaster [$db findMaster $master]
    lappend resized $inst
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# Fillers go only around the new and resized cells; then only the new cells move, to free sites
# near their first places.
set window [expr {round($eco_fill_window * [$block getDbUnitsPerMicron])}]
set boxes [lmap inst [concat $added $resized] {
    lassign [$inst getLocation] x y
    list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]
}]
set fillers 0
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            odb::dbInst_destroy $inst
            incr fillers
            break
        }
    }
}
puts "eco: $fillers fillers taken out around the new cells"

# Only the new cells move: every other instance is locked while the placer legalizes them.
proc legalize_new {new} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Nets on new cells, and the touched ones, lose their wires and are routed again.
proc route_touched {new} {
    global touched
    dict for {inst flag} $new {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

set new {}
foreach inst $added { dict set new $inst 1 }
legalize_new $new
route_touched $new
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing $output_dir/reports/5_3_backoff_grt_timing.rpt

# The new registers' inputs, and the scan input after them, keep a wider hold margin: delay cells
# ahead of each, as far as setup allows. A wider margin in the repair would reach every register
# of the top.
set reached {}
foreach register $registers {
    lappend reached [string map {\\ {}} [[lindex $register 0] getName]]
}
lappend reached [string map {\\ {}} [[$successor getInst] getName]]
foreach entry $eco_changed {
    lappend reached [lindex $entry 0]
}
proc pad_reached_holds {reached} {
    global eco_repair_hold_margin eco_setup_margin eco_slow_factor eco_delay_cells
    set added {}
    set delay_cells [lsort -integer -decreasing -index 1 [lmap {cell cell_delay} $eco_delay_cells { list $cell $cell_delay }]]
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_repair_hold_margin] {
        set pin [$path pin]
        set name [string map {\\ {}} [get_full_name $pin]]
        if {[string range $name 0 [expr {[string last / $name] - 1}]] ni $reached} continue
        set need [expr {$eco_repair_hold_margin - [$path slack] * 1e12}]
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
        puts "eco: $name gets [format %.0f $delay] ps of delay cells ($chain) for [format %.1f $need] ps"
        foreach cell $chain {
            lappend added [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold]
        }
    }
    return $added
}

# Setup repair of the paths that the patch reached, on placement estimates as in release 1.0's
# own ECO: on them the top met setup everywhere before the patch, so only the patch's paths fail.
# Hold is mended only at the reached endpoints, below, since a hold repair with any margin also
# takes old scan hops that sign-off passes. The release's cells are held, so that only new cells are sized and only new buffers go
# in. They are held before the incremental session starts, which would otherwise take every
# held cell's nets for changed.
set before {}
set held {}
set locked {}
foreach inst [$block getInsts] {
    dict set before $inst 1
    if {[dict exists $new $inst]} continue
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    # the repair legalizes its own buffers, and would push unlocked neighbours aside
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
estimate_parasitics -placement
report_stage_timing $output_dir/reports/5_3_backoff_placed_timing.rpt
repair_timing -setup -setup_margin $setup_margin

foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
        dict set new $inst 1
        lappend added $inst
    }
}
legalize_new $new
route_touched $new
file delete -force $output_dir/reports/5_3_backoff_congestion.rpt
global_route -end_incremental -congestion_report_file $output_dir/reports/5_3_backoff_congestion.rpt
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -global_routing
report_stage_timing $output_dir/reports/5_3_backoff_grt_repaired_timing.rpt

# Hold on the reached endpoints, judged on the global routes, which read short hops between new
# scan flops closer to sign-off than the placement estimates do
# Every placed cell is locked first, since the buffer insertion legalizes its cells and would push
# unlocked neighbours aside.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
set padded [pad_reached_holds $reached]
if {[llength $padded]} {
    set new {}
    foreach cell $padded {
        set inst [$block findInst [get_full_name $cell]]
        dict set new $inst 1
        lappend added $inst
    }
    legalize_new $new
    route_touched $new
}
global_route -end_incremental
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -global_routing
report_stage_timing $output_dir/reports/5_3_backoff_grt_padded_timing.rpt

set out [open $output_dir/reports/5_3_backoff_nets.rpt w]
puts $out [join [lsort [lmap net $touched { $net getName }]] \n]
close $out
set out [open $output_dir/reports/5_3_backoff_removed.rpt w]
puts $out [join [lsort $removed] \n]
close $out
set out [open $output_dir/reports/5_3_backoff_added.rpt w]
puts $out [join [lsort [lmap inst $added { $inst getName }]] \n]
close $out
puts "eco: [llength $added] cells added in all, [llength $touched] nets routed again"

# The incremental route can end a track over the held-back capacity on a few gcell edges, where
# the router still reports free tracks, so the detailed route is judged instead: it must end with
# no violation.
detailed_route -output_drc $output_dir/reports/5_3_backoff_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
if {[file size $output_dir/reports/5_3_backoff_drc.rpt]} {
    error "eco: the detailed route left violations, see 5_3_backoff_drc.rpt"
}

# fill again, and the router's last pass over whatever the fillers touch
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $output_dir/reports/5_3_backoff_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_supplies

estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
report_stage_timing $output_dir/reports/5_3_backoff_timing.rpt
