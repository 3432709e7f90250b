source [file dirname [info script]]/../musca_top/handoff.tcl
