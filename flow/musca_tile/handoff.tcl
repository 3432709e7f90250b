# Netlists and constraints of one mode for the hand-off

source [file dirname [info script]]/../lib/handoff.tcl
write_handoff $top_module $::env(HANDOFF_DIR) $::env(HANDOFF_MODE)
set databases_written 1
