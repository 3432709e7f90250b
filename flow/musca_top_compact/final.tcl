source [file dirname [info script]]/../musca_top/final.tcl
source [file dirname [info script]]/enables.tcl
