# Standard-cell power of the whole engine, flat, in the workload's load and idle windows

source [file dirname [info script]]/hierarchy.tcl
set corner $::env(CHECK_CORNER)
set limit $::env(IDLE_LIMIT_PCT)
set tiles 16

# design and parasitics
read_corner_libraries $corner
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier musca_top

proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    for {set tile 0} {$tile < $::tiles} {incr tile} {
        read_spef -path "u_tile\[$tile\].u_tile" $::env(TILE_SPEF)
    }
}
read_parasitics
read_mode_constraints $::env(TOP_SDC) func
read_parasitics

# activity of every register and input, window by window
set activity {}
proc read_activity {file prefix} {
    set in [open $file]
    while {[gets $in line] >= 0} {
        dict set ::activity $prefix[lindex $line 0] [lrange $line 1 end]
    }
    close $in
}
read_activity $::env(ACTIVITY_DIR)/top.txt ""
for {set tile 0} {$tile < $tiles} {incr tile} {
    read_activity $::env(ACTIVITY_DIR)/tile_$tile.txt "u_tile\[$tile\].u_tile/"
}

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
        set master [get_full_name [get_property $cell liberty_cell]]
        if {[string match ICG* $master] || [string match fakeram* $master]} continue
        # The timer escapes the brackets of the tile instances' names, and the files don't.
        set name [string map {\\ {}} [get_full_name $cell]]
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

# total power in watts of a set of cells, hierarchical ones by their leaves
proc cells_power {cells} {
    with_output_to_variable text { report_power -instances $cells -digits 6 }
    set total 0.0
    set rows 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([-+.eE0-9]+)\s+\S+$} $line -> internal switching leakage power]
            && [string is double -strict $internal]} {
            set total [expr {$total + $power}]
            incr rows
        }
    }
    if {!$rows} { error "no instance rows in report_power" }
    return $total
}

proc design_power {} {
    with_output_to_variable text { report_power -digits 6 }
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        error "no total in report_power"
    }
    puts $text
    return $total
}

# The top's cells are every leaf at its level but the SRAMs, so they hold its own logic and the
# whole clock tree up to each tile's clock pin.
set top_cells [get_cells -filter "ref_name != musca_tile && ref_name !~ fakeram*" *]
set macros [get_cells -filter "ref_name =~ fakeram*" *]
puts "[llength $top_cells] cells at the top's level, [llength $macros] SRAMs"

set power {}
foreach window {load idle} index {0 1} {
    set applied [apply_window $index]
    set total [design_power]
    set top [cells_power $top_cells]
    set sram [cells_power $macros]
    set tile_sum 0.0
    for {set tile 0} {$tile < $tiles} {incr tile} {
        set tile_power [cells_power [get_cells "u_tile\\\[$tile\\\].u_tile"]]
        dict set power tile_$tile $window $tile_power
        set tile_sum [expr {$tile_sum + $tile_power}]
    }
    dict set power top $window $top
    dict set power tiles $window $tile_sum

    # The share of cycles in which each clock gate of the tiles passes the clock, as the timer
    # propagates it from the annotated registers: clock pulses at the gate's output over those of clk.
    # signoff/checks/load_share.py counts from it the registers that load in fewer than half the cycles.
    if {[info exists ::env(GATE_SHARES)] && $::env(GATE_SHARES) ne ""} {
        set clock_rate [lindex [get_property [get_pins -of_objects [get_cells {u_tile[0].u_tile/u_root_gate.u_icg}] -filter "lib_pin_name == CLK"] activity] 0]
        if {!($clock_rate > 0)} { error "no clock activity at tile 0's root gate" }
        set out [open $::env(GATE_SHARES)_$window.txt w]
        foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
            set name [string map {\\ {}} [get_full_name $cell]]
            if {![string match "u_tile\\\[*" $name]} continue
            set gated [lindex [get_property [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"] activity] 0]
            puts $out "$name [expr {$gated / $clock_rate}]"
        }
        close $out
    }

    # Every cell falls in exactly one group, so the groups must add up to the design's total.
    set parts [expr {$top + $sram + $tile_sum}]
    if {abs($parts - $total) > 0.001 * $total} {
        error [format "groups add to %.6f W against a total of %.6f W" $parts $total]
    }
    puts [format "FIGURE engine_top_%s_power_mw %.3f (%d registers and inputs annotated)" $window [expr {1e3 * $top}] $applied]
    puts [format "FIGURE engine_tiles_%s_power_mw %.3f" $window [expr {1e3 * $tile_sum}]]
    puts [format "SRAMs %.3f mW, not counted" [expr {1e3 * $sram}]]
}

puts "tile  load_mw  idle_mw  idle_pct"
for {set tile 0} {$tile < $tiles} {incr tile} {
    set load [dict get $power tile_$tile load]
    set idle [dict get $power tile_$tile idle]
    puts [format "%4d  %7.3f  %7.3f  %8.2f" $tile [expr {1e3 * $load}] [expr {1e3 * $idle}] [expr {100.0 * $idle / $load}]]
}

foreach group {top tiles} {
    set share [expr {100.0 * [dict get $power $group idle] / [dict get $power $group load]}]
    puts [format "FIGURE engine_%s_idle_share_pct %.2f" $group $share]
}
set load [expr {[dict get $power top load] + [dict get $power tiles load]}]
set idle [expr {[dict get $power top idle] + [dict get $power tiles idle]}]
set share [expr {100.0 * $idle / $load}]
puts [format "FIGURE engine_load_power_mw %.3f" [expr {1e3 * $load}]]
puts [format "FIGURE engine_idle_power_mw %.3f" [expr {1e3 * $idle}]]
puts [format "FIGURE engine_idle_share_pct %.2f" $share]
if {$share > $limit} {
    puts "FAIL idle power [format %.2f $share]% of full load, over $limit%"
    exit 1
}
puts "idle_power: pass, at most $limit%"
