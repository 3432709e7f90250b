# Every setup endpoint under a slack bound at one corner, as JSON paths, for one level of the design:
# LEVEL=tile (the tile's netlist and parasitics), top (the top with the tiles' timing views) or flat
# (the top with every tile as its own routed netlist). One path per endpoint, worst first.
# SHORT_SLACK_PS is the bound, SHORT_JSON the output; the netlists, parasitics and SDC come by name.

source [file dirname [info script]]/../../signoff/checks/hierarchy.tcl
set level $::env(LEVEL)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]

read_corner_libraries $corner
switch $level {
    tile {
        read_verilog $::env(TILE_NETLIST)
        link_design musca_tile
        set parasitics {read_spef $::env(TILE_SPEF)}
        set sdc $::env(TILE_SDC)
    }
    top {
        read_liberty $::env(TILE_LIB)
        read_verilog $::env(TOP_NETLIST)
        link_design musca_top
        set parasitics {read_spef $::env(TOP_SPEF)}
        set sdc $::env(TOP_SDC)
    }
    flat {
        read_verilog $::env(TILE_NETLIST)
        read_verilog $::env(TOP_NETLIST)
        link_design -hier musca_top
        set parasitics {
            read_spef $::env(TOP_SPEF)
            for {set tile 0} {$tile < 16} {incr tile} {
                read_spef -path "u_tile\[$tile\].u_tile" $::env(TILE_SPEF)
            }
        }
        set sdc $::env(TOP_SDC)
    }
    default { error "short_paths: unknown level $level" }
}
eval $parasitics
read_mode_constraints $sdc $mode
eval $parasitics

set bound $::env(SHORT_SLACK_PS)
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound]
puts "short_paths $level $mode $corner: [llength $ends] endpoints under $bound ps"
with_output_to_variable json {
    report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound \
        -format json -digits 3
}
set out [open $::env(SHORT_JSON) w]
puts $out $json
close $out
puts "period [get_property [get_clocks clk] period]"

# the worst setup slack through each port group, under the bound or not
foreach {name pattern} {rst_n rst_n* link_in link_in* link_out link_out*} {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} continue
    set direction [get_property [lindex $ports 0] direction]
    set path [lindex [find_timing_paths -path_delay max {*}[expr {$direction eq "input" ? "-from" : "-to"}] $ports] 0]
    if {$path eq ""} { puts "worst $name: no path"; continue }
    puts [format "worst %s: %.1f ps (%s to %s)" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
