# Abstract and timing views of the top, so that the chip can place and time it as one macro

source [file dirname [info script]]/../lib/views.tcl
write_level_views $top_module $::env(VIEW_DIR) $corners "make views-top (flow/musca_top/views.tcl)"
set databases_written 1
