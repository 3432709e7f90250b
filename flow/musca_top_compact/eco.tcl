source [file dirname [info script]]/../musca_top/eco.tcl
