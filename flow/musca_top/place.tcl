# musca_top placement: global, repair of slew and load, detailed

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# Port buffers first, so every port that switches has its own driver or receiver at the edge.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

repair_design -max_wire_length 200
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > [file rootname $::env(FLOW_OUTPUT)]_setup.rpt
