# musca_tile constraints, in ps and fF

# mode: func, shift, or layout (func clock with scan_en left free)
if {![info exists sdc_mode]} {
    set sdc_mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
}
if {$sdc_mode ni {func shift layout}} {
    error "musca_tile.sdc: unknown mode $sdc_mode"
}

# grade: empty for releases 1.0 and 1.1 (1,105.92 MHz), g1229 for the 1,228.8 MHz grade, lp for the
# low-power build of release 1.3 (1,105.92 MHz)
if {![info exists grade]} {
    set grade [expr {[info exists ::env(MUSCA_GRADE)] ? $::env(MUSCA_GRADE) : ""}]
}
# Each grade's compute clock period and link and reset port budgets (ps): link_in max and min,
# link_out max and min, rst_n max and min. The grade's budgets come from the measured composition of
# the flat hop and reset path (doc/constraints.rst, section The 1,228.8 MHz grade).
set grades {
    ""    {period 904.2 link_in {200 -100} link_out {310 0} rst_n {450 -60}}
    g1229 {period 813.8 link_in {340 -30} link_out {490 0} rst_n {380 0}}
    lp    {period 904.2 link_in {420 -30} link_out {500 0} rst_n {380 0}}
}
if {![dict exists $grades $grade]} {
    error "musca_tile.sdc: unknown grade $grade"
}
set budgets [dict get $grades $grade]

# clk
set clk_period [expr {$sdc_mode eq "shift" ? 10000.0 : [dict get $budgets period]}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
# Held at 0 in function and at 1 in shift, so each mode times only its own paths through the scan muxes.
# The layout mode leaves it free, so that hold repair also covers the shift paths.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# loads and drivers
# Timing views are written with no driving cell, so set no_port_drivers for them.
set_load 5 [all_outputs]
if {![info exists no_port_drivers] && ![info exists ::env(SDC_NO_PORT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_max_transition 200 [current_design]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# link
# In releases 1.0 and 1.1 the link_in minimum of -100 ps makes the tile's own hold repair build the
# guard for the hop between tiles; the grade's minimum follows the hop's measured hold.
lassign [dict get $budgets link_in] link_in_max link_in_min
lassign [dict get $budgets link_out] link_out_max link_out_min
set_input_delay {*}$outside -max $link_in_max [get_ports {link_in[*]}]
set_input_delay {*}$outside -min $link_in_min [get_ports {link_in[*]}]
set_output_delay {*}$outside -max $link_out_max [get_ports {link_out[*]}]
set_output_delay {*}$outside -min $link_out_min [get_ports {link_out[*]}]

# reset
# The minimum is the reset hop's hold budget (doc/constraints.rst, section Hold on the reset hop).
lassign [dict get $budgets rst_n] rst_n_max rst_n_min
set_input_delay {*}$outside -max $rst_n_max [get_ports rst_n]
set_input_delay {*}$outside -min $rst_n_min [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -100 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 310 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 450 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
