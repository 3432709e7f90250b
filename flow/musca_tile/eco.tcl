# Hold misses left after routing, mended with delay cells at their endpoints

set block [ord::get_db_block]

# timing on placement estimates
# The router's own extraction prices the clock nets about a third lighter than sign-off's extractor, so it would
# judge the port budgets against a wrong mean arrival. The placement estimate came within 15 ps of sign-off.
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
report_stage_timing $output_dir/reports/5_2_eco_before_timing.rpt

# Each hold miss left after routing gets delay cells ahead of its register, largest first, as far as setup allows.
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $eco_hold_margin] {
    set pin [$path pin]
    set setup [lindex [find_timing_paths -path_delay max -to $pin] 0]
    lappend ends [list $pin [expr {$eco_hold_margin - [$path slack] * 1e12}] [expr {[$setup slack] * 1e12}]]
}

remove_fillers
global_route -start_incremental
set added {}
foreach end $ends {
    lassign $end pin need setup
    set room [expr {($setup - $eco_setup_margin) / $eco_slow_factor}]
    set chain {}
    set delay 0.0
    while {$delay < $need} {
        set pick {}
        foreach {cell cell_delay} $eco_delay_cells {
            if {$delay + $cell_delay > $room} break
            set pick [list $cell $cell_delay]
            if {$delay + $cell_delay >= $need} break
        }
        if {![llength $pick]} break
        lappend chain [lindex $pick 0]
        set delay [expr {$delay + [lindex $pick 1]}]
    }
    set short [expr {$delay < $need ? " of [format %.1f $need] ps, setup has no room for more" : ""}]
    puts "eco: [get_full_name $pin] gets [format %.0f $delay] ps of delay cells ($chain)$short"
    foreach cell $chain {
        lappend added [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold]]
    }
}

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The nets on the new cells lose their old wires, so that the router takes them up again.
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
}
file delete -force $output_dir/reports/5_2_eco_congestion.rpt
global_route -end_incremental -congestion_report_file $output_dir/reports/5_2_eco_congestion.rpt
detailed_route -output_drc $output_dir/reports/5_2_eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# fill again
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $output_dir/reports/5_2_eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_supplies

estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
report_stage_timing $output_dir/reports/5_2_eco_timing.rpt
