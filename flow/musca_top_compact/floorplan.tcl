source [file dirname [info script]]/../musca_top/floorplan.tcl
