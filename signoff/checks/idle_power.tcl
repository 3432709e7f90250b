# Standard-cell power of the routed tile in the workload's load and idle windows

source [file dirname [info script]]/hierarchy.tcl
set corner $::env(CHECK_CORNER)
set limit $::env(IDLE_LIMIT_PCT)

read_corner_libraries $corner
read_verilog $::env(TILE_NETLIST)
link_design musca_tile
read_spef $::env(TILE_SPEF)
read_mode_constraints $::env(TILE_SDC) func
read_spef $::env(TILE_SPEF)

# activity of every register and input, window by window
set activity {}
set in [open $::env(TILE_ACTIVITY)]
while {[gets $in line] >= 0} {
    dict set activity [lindex $line 0] [lrange $line 1 end]
}
close $in

proc apply_window {window} {
    set offset [expr {2 * $window}]
    set applied 0
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {![dict exists $::activity $name]} { error "no activity for input $name" }
        lassign [lrange [dict get $::activity $name] $offset end] toggles duty
        set_power_activity -input_ports $port -activity $toggles -duty $duty
        incr applied
    }
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        set master [get_full_name [get_property $cell liberty_cell]]
        if {[string match ICG* $master]} continue
        if {![dict exists $::activity $name]} { error "no activity for register $name" }
        lassign [lrange [dict get $::activity $name] $offset end] toggles duty
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $output] != 1} { error "register $name has [llength $output] outputs" }
        # scan flops have only QN
        if {[get_property $output name] eq "QN"} { set duty [expr {1.0 - $duty}] }
        set_power_activity -pins $output -activity $toggles -duty $duty
        incr applied
    }
    return $applied
}

proc total_power {} {
    with_output_to_variable text { report_power -digits 6 }
    puts $text
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        error "no total in report_power"
    }
    return $total
}

set power {}
foreach window {load idle} index {0 1} {
    set applied [apply_window $index]
    dict set power $window [total_power]
    puts [format "FIGURE tile_%s_power_uw %.2f (%d registers and inputs annotated)" $window [expr {1e6 * [dict get $power $window]}] $applied]
}
set share [expr {100.0 * [dict get $power idle] / [dict get $power load]}]
puts [format "FIGURE tile_idle_share_pct %.1f" $share]
if {$share > $limit} {
    puts "FAIL idle power [format %.1f $share]% of full load, over $limit%"
    exit 1
}
puts "idle_power: pass, at most $limit%"
