# Clock tree through the root gate, then setup repair at SS and hold repair at FF

# tree
# Tree wires are estimated as M5, which has about a third of the resistance that the platform assumes for clocks.
set_wire_rc -clock -layer $clock_wire_layer
# A build may give the builder more options (clock_tree_args), such as larger leaf groups.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    {*}[expr {[info exists clock_tree_args] ? $clock_tree_args : {}}]
set_propagated_clock [all_clocks]

# port budgets follow the tree
# The SDC is read again once wires are estimated, because it takes its reference register from the arrivals it sees.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_clock_tree $output_dir/reports/4_cts_clock.rpt $corners
report_stage_timing $output_dir/reports/4_1_tree_timing.rpt

# setup at SS, then hold at FF with the delay cells freed
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Hold repair spends setup slack on the link's slot claim, which fans out to the whole result field.
repair_timing -setup -setup_margin $setup_margin

# A build may give the slack beyond the margins back for power (recover_power_pct of the paths that
# have it): smaller cells and slower threshold flavours.
if {[info exists recover_power_pct]} {
    repair_timing -recover_power $recover_power_pct -setup_margin $setup_margin -hold_margin $hold_margin
}

detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_clock_tree $output_dir/reports/4_cts_clock.rpt $corners
report_units $output_dir/reports/4_cts_units.rpt
report_stage_timing $output_dir/reports/4_cts_timing.rpt
