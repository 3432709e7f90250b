# Final database, netlist and reports: as for the top

source [file dirname [info script]]/../musca_top/final.tcl
