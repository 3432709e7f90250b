# Libraries, design and constraints: as for the top

source [file dirname [info script]]/../musca_top/setup.tcl
