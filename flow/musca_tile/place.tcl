# Global placement, scan stitching, repair and detailed placement

set block [ord::get_db_block]

# first placement, for the chain order
global_placement -density $place_density

# two balanced chains, one for each half of the tile
set flops [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isSequential] && [[$inst getMaster] findMTerm SI] ne "NULL" ? $inst : [continue]}
}]
set by_x [lsort -integer -index 0 [lmap flop $flops { list [lindex [$flop getLocation] 0] $flop }]]
set share [expr {([llength $by_x] + $scan_chains - 1) / $scan_chains}]
set core [$block getCoreArea]
set band [expr {[$core dx] / (4 * $scan_chains)}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lmap entry [lrange $by_x [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]] { lindex $entry 1 }]
    stitch_chain $block $chain [serpentine $members $band]
    puts "scan: chain $chain holds [llength $members] flops"
}

# timing-driven placement with the chains in
global_placement -incremental -timing_driven -routability_driven -density $place_density
write_db $output_dir/3_1_gpl.odb
write_def $output_dir/3_1_gpl.def
write_verilog $output_dir/3_1_gpl.v
check_constraints $output_dir/reports/3_1_check_setup.rpt

# buffers at the ports, electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement
check_placement -verbose
check_macros
check_supplies

# timing at SS with ideal clocks
estimate_parasitics -placement
write_verilog $output_dir/3_place.v
report_units $output_dir/reports/3_place_units.rpt
report_stage_timing $output_dir/reports/3_place_timing.rpt
