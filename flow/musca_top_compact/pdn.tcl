source [file dirname [info script]]/../musca_top/pdn.tcl
