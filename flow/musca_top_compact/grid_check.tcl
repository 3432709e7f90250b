source [file dirname [info script]]/../musca_top/grid_check.tcl
