source [file dirname [info script]]/../musca_top/scan.tcl
