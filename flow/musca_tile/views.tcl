# Abstract and timing views of the tile, with a timing report of the corner

source [file dirname [info script]]/../lib/views.tcl
write_level_views $top_module $::env(VIEW_DIR) $corners "make views-tile (flow/musca_tile/views.tcl)"
set databases_written 1
