# Flat timing of musca_top with every tile as its own routed netlist, one mode and corner a session

source [file dirname [info script]]/hierarchy.tcl
source $::env(TOP_SETTINGS)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set faults 0

proc fault {text} {
    puts "FAIL $text"
    incr ::faults
}

# design
read_corner_libraries $corner
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier musca_top

# parasitics
proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    for {set tile 0} {$tile < 16} {incr tile} {
        read_spef -path "u_tile\[$tile\].u_tile" $::env(TILE_SPEF)
    }
}
read_parasitics
read_mode_constraints $::env(TOP_SDC) $mode
read_parasitics

# boundary paths, by hop
proc hop_of {port tile} {
    switch -glob -- $port/$tile {
        link_in/0 { return head_to_tile0 }
        link_out/15 { return tile15_to_tail }
        link_out/7 - link_in/8 { return turnaround }
        link_* { return link }
        scan_* { return scan }
        default { return reset }
    }
}
set slacks [boundary_slacks]
write_slacks $::env(CHECK_SLACKS) [boundary_slacks 1]
set worst {}
dict for {key value} $slacks {
    lassign $key port tile
    set hop [hop_of $port $tile]
    # In func scan_en holds every scan mux on its data input, so the timer's checks on SI are false
    # there. Scan hops are judged in shift.
    if {$hop eq "scan" && $mode eq "func"} continue
    foreach side {setup hold} slack $value {
        if {![dict exists $worst $hop $side]} { dict set worst $hop $side {none {}} }
        if {$slack eq "none"} continue
        lassign [dict get $worst $hop $side] least
        if {$least eq "none" || $slack < $least} { dict set worst $hop $side [list $slack "$port of tile $tile"] }
    }
}
dict for {hop sides} $worst {
    dict for {side found} $sides {
        lassign $found slack where
        if {$slack eq "none"} {
            fault "$hop: no $side path in $mode"
            continue
        }
        puts [format "FIGURE flat_%s_%s_%s_%s_ps %.1f (%s)" $mode $corner $hop $side $slack $where]
        if {$slack < 0} { fault [format "%s %s slack %.1f ps at %s" $hop $side $slack $where] }
    }
}

# clock arrival at every flop of clk, late, rising edge
set tile_latest 0.0
set tile_flops 0
set flop_arrivals {}
set earliest {}
set latest {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_full_name [get_property [get_property $pin instance] liberty_cell]]
    if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} { fault "no clock arrival at [get_full_name $pin]"; continue }
    lappend flop_arrivals $arrival
    if {![llength $earliest] || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
    if {![llength $latest] || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
    if {[string match "u_tile*" [get_full_name $pin]]} {
        incr tile_flops
        if {$arrival > $tile_latest} { set tile_latest $arrival }
    }
}
if {!$tile_flops} { fault "no flop inside a tile, so the tiles were not linked to their netlist" }
set skew [expr {[tcl::mathfunc::max {*}$flop_arrivals] - [tcl::mathfunc::min {*}$flop_arrivals]}]
puts [format "FIGURE flat_%s_%s_tile_flop_insertion_ps %.1f (%d tile flops)" $mode $corner $tile_latest $tile_flops]
puts [format "FIGURE flat_%s_%s_clock_skew_ps %.1f (%d flops, %.1f ps at %s to %.1f ps at %s)" $mode $corner $skew \
    [llength $flop_arrivals] {*}$earliest {*}$latest]

# arrival at each tile's clock pin, taken at the first cell behind it
set pin_latest 0.0
for {set tile 0} {$tile < 16} {incr tile} {
    set loads [get_pins -of_objects [get_nets "u_tile\\\[$tile\\\].u_tile/clk"]]
    if {![llength $loads]} { fault "nothing behind the clock pin of tile $tile" }
    foreach load $loads {
        set arrival [get_property $load arrival_max_rise]
        if {$arrival > $pin_latest} { set pin_latest $arrival }
    }
}
puts [format "FIGURE flat_%s_%s_tile_pin_insertion_ps %.1f" $mode $corner $pin_latest]

# The limits are set for SS.
if {$corner eq "ss"} {
    if {$tile_latest > $insertion_limit} { fault [format "insertion to a tile flop %.1f ps over %s ps" $tile_latest $insertion_limit] }
    if {$skew > $skew_limit} { fault [format "skew across the hierarchy %.1f ps over %s ps" $skew $skew_limit] }
    if {$pin_latest > $tile_pin_insertion_limit} { fault [format "insertion to a tile pin %.1f ps over %s ps" $pin_latest $tile_pin_insertion_limit] }
}

if {$faults} {
    puts "flat_timing $mode $corner: $faults faults"
    exit 1
}
puts "flat_timing $mode $corner: pass"
