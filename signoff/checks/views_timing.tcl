# Boundary slacks of musca_top with the tiles as their timing views, one mode and corner a session

source [file dirname [info script]]/hierarchy.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

read_corner_libraries $corner
read_liberty $::env(TILE_LIB)
read_verilog $::env(TOP_NETLIST)
link_design musca_top

read_spef $::env(TOP_SPEF)
read_mode_constraints $::env(TOP_SDC) $mode
read_spef $::env(TOP_SPEF)

write_slacks $::env(CHECK_SLACKS) [boundary_slacks 1]
puts "views_timing $mode $corner: written to $::env(CHECK_SLACKS)"
