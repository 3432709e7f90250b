# Abstract and timing views of the compact top

source [file dirname [info script]]/../lib/views.tcl
write_level_views $top_module $::env(VIEW_DIR) $corners "make compact (flow/musca_top_compact/views.tcl)"
set databases_written 1
