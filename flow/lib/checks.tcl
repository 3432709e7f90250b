# Stage gates shared by every block

# no unconstrained endpoint, unclocked register or port without a delay
proc check_constraints {file} {
    check_setup -verbose > $file
    set in [open $file]
    set text [string trim [read $in]]
    close $in
    if {$text ne ""} {
        error "constraints: check_setup found gaps, see $file"
    }
}

# every supply pin of every instance on its net, and both nets whole
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                incr open
            }
        }
    }
    if {$open} {
        error "supply: $open supply pins unconnected"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName]
        }
    }
}

# macros inside the core, on the grid, in a legal orientation, and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set bad 0
    foreach macro $macros {
        set box [$macro getBBox]
        set name [$macro getName]
        if {![$macro isFixed]} { puts "macro: $name is not fixed"; incr bad }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro: $name lies outside the core"; incr bad
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { puts "macro: $name is off the manufacturing grid"; incr bad }
        if {[$macro getOrient] ni {R0 R180 MX MY}} { puts "macro: $name is turned by 90 degrees"; incr bad }
        foreach other $macros {
            if {$other eq $macro} continue
            set box2 [$other getBBox]
            if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
                puts "macro: $name overlaps [$other getName]"; incr bad
            }
        }
    }
    if {$bad} { error "macro: $bad faults" }
}

# Stops the stage when the router's congestion report lists any gcell edge over capacity. The
# router writes that report only for a route that ends over capacity, so the caller deletes it
# before routing.
proc require_no_overflow {report_file} {
    if {![file exists $report_file]} return
    set report [open $report_file]
    set overflow [regexp -all {violation type} [read $report]]
    close $report
    if {$overflow} {
        error "route: $overflow gcell edges over capacity after global routing, see [file tail $report_file]"
    }
}

