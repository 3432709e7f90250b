source [file dirname [info script]]/../musca_top/route.tcl
source [file dirname [info script]]/enables.tcl
