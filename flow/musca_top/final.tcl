# Final database and netlist, with the last reports on placement estimates

check_placement -verbose
check_supplies
write_verilog $output.v

estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
report_clock_tree $output_dir/reports/6_final_clock.rpt $corners
report_units $output_dir/reports/6_final_units.rpt
report_stage_timing $output_dir/reports/6_final_timing.rpt
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set out [open $output_dir/reports/6_final_limits.rpt w]
puts $out $limits
close $out
