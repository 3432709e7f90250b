source [file dirname [info script]]/../musca_top/setup.tcl
