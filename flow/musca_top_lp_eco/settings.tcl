# musca_top_lp_eco settings: the low-power top's, and the SRAM clock gate ECO's own

source [file dirname [info script]]/../musca_top/settings.tcl

# SRAM clock gates
# Into the macro's 25 fF pin and up to 55 um of wire, the two DC gates come within 1 to 8 ps of the
# BUFx12f that they replace at SS, where ICGx4 and ICGx5 are 21 to 32 ps slower.
set sram_gate_cell ICGx8DC_ASAP7_75t_SL
dict set stage_corners gates {ss ff}

# a gate goes on the nearest free sites within this many rows of its buffer
set eco_gate_reach 20

# ECO timing mends
# An enable with less setup than this at SS on the global routes gets a buffer of its own (ps).
set eco_enable_margin 45
set eco_enable_buffer BUFx6f_ASAP7_75t_SL
set eco_hold_margin 16
# An endpoint counts as reached by the ECO when its hold fell by more than this (ps).
set eco_hold_loss 1.0
