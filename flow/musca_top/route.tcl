# Global route, repair on routed estimates, detailed route and fill

set block [ord::get_db_block]

# global route
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes its congestion report only when a route ends over capacity.
file delete -force $output_dir/reports/5_1_congestion.rpt
global_route -congestion_report_file $output_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_stage_timing $output_dir/reports/5_1_grt_timing.rpt

# setup at SS and hold at FF on the global routes, then legalize and route the touched nets again
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
file delete -force $output_dir/reports/5_1_congestion.rpt
global_route -end_incremental -congestion_report_file $output_dir/reports/5_1_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing $output_dir/reports/5_1_grt_repaired_timing.rpt
write_db $output_dir/5_1_grt.odb

# Detailed routing starts only from a global route without overflow.
require_no_overflow $output_dir/reports/5_1_congestion.rpt

# detailed route
detailed_route -output_drc $output_dir/reports/5_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# fill, and a last pass of the router over whatever the fillers touch
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $output_dir/reports/5_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_supplies
