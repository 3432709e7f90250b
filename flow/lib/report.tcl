# Reports shared by every stage

# cells and area by unit (first level of the instance name) and by threshold flavour
proc report_units {file} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set units {}
    set unit_area {}
    set flavours {L 0 R 0 SL 0}
    set total 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set name [$inst getName]
        set unit [expr {[regexp {^([^./]+)[./]} $name -> head] ? $head : "(top)"}]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr units $unit
        dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        }
        incr total
    }
    set out [open $file w]
    puts $out [format "%-28s %8s %10s" unit cells area_um2]
    foreach unit [lsort [dict keys $units]] {
        puts $out [format "%-28s %8d %10.1f" $unit [dict get $units $unit] [dict get $unit_area $unit]]
    }
    puts $out [format "%-28s %8d" total $total]
    dict for {flavour count} $flavours {
        puts $out [format "%-28s %8d %9.1f%%" "flavour $flavour" $count [expr {100.0 * $count / max($total, 1)}]]
    }
    close $out
}

# cell area over core area, taps included, fillers and decaps left out
proc core_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDefUnits]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    expr {$used / (double([$core dx]) * [$core dy])}
}

# setup and hold at the loaded corner, with the worst paths
proc report_stage_timing {file} {
    set out [open $file w]
    puts $out "utilization [format %.3f [core_utilization]]"
    puts $out "wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
    puts $out "tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
    puts $out "hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
    close $out
    with_output_to_variable paths { report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 }
    with_output_to_variable holds { report_checks -path_delay min -group_path_count 5 -digits 1 }
    set out [open $file a]
    puts $out $paths
    puts $out $holds
    close $out
}

# rising-edge clock arrival at every register clock pin, midway between early and late
proc register_arrivals {corner corners} {
    set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        with_output_to_variable text { report_arrival {*}$scene -digits 3 $pin }
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2}]
        }
    }
    return $arrivals
}

# insertion delay and skew at each loaded corner, then the timer's own latency and skew reports
proc report_clock_tree {file corners} {
    set out [open $file w]
    foreach corner $corners {
        set arrivals [register_arrivals $corner $corners]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $out [format "corner %s registers %d insertion %.1f ps mean %.1f ps skew %.1f ps" \
            $corner [llength $arrivals] $high $mean [expr {$high - $low}]]
    }
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        with_output_to_variable latency { report_clock_latency {*}$scene -digits 1 }
        with_output_to_variable skew { report_clock_skew {*}$scene -digits 1 }
        puts $out "\ncorner $corner"
        puts $out $latency
        puts $out $skew
    }
    close $out
}
