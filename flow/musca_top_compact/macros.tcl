source [file dirname [info script]]/../musca_top/macros.tcl
