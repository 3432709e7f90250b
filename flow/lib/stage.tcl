# Runs one stage of a block: settings, design, the stage's script, then its databases.
# FLOW_DIR, FLOW_STAGE, FLOW_INPUT and FLOW_OUTPUT come from make.

set stage_start [clock seconds]
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/setup.tcl

set output $::env(FLOW_OUTPUT)
set output_dir [file dirname $output]
file mkdir $output_dir/reports
foreach library {report checks scan} {
    source [file dirname [info script]]/$library.tcl
}

source $::env(FLOW_DIR)/$::env(FLOW_STAGE).tcl

# A stage that writes its own databases, or none, sets databases_written.
if {![info exists databases_written]} {
    write_db $output.odb
    write_def $output.def
}
puts "stage $::env(FLOW_STAGE): [expr {[clock seconds] - $stage_start}] s"
