# Abstract and timing view of the tile, one corner a session, with a timing report of that corner

set corner [lindex $corners 0]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir/reports

# parasitics: the hand-off extraction once routed, the placement estimate before
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)
report_stage_timing $view_dir/reports/${top_module}_${corner}_timing.rpt
report_clock_tree $view_dir/reports/${top_module}_${corner}_clock.rpt $corners

write_timing_model -library_name ${top_module}_$corner $view_dir/${top_module}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.lef
}
set databases_written 1
