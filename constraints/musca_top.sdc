# musca_top constraints, in ps and fF

# mode: func, shift, or layout (func clocks with scan_en left free)
if {![info exists sdc_mode]} {
    if {[info exists ::SIGNOFF_MODE]} {
        set sdc_mode $::SIGNOFF_MODE
    } elseif {[info exists ::env(SIGNOFF_MODE)]} {
        set sdc_mode $::env(SIGNOFF_MODE)
    } elseif {[info exists ::env(SDC_MODE)]} {
        set sdc_mode $::env(SDC_MODE)
    } else {
        set sdc_mode func
    }
}
if {$sdc_mode ni {func shift layout}} {
    error "musca_top.sdc: unknown mode $sdc_mode"
}

# grade: empty for releases 1.0 and 1.1 (1,105.92 MHz), g1229 for the 1,228.8 MHz grade, lp for the
# low-power build of release 1.3 (1,105.92 MHz). Port
# budgets below are shares of the period, so they follow it.
if {![info exists grade]} {
    set grade [expr {[info exists ::env(MUSCA_GRADE)] ? $::env(MUSCA_GRADE) : ""}]
}
set grade_periods {"" 904.2 g1229 813.8 lp 904.2}
if {![dict exists $grade_periods $grade]} {
    error "musca_top.sdc: unknown grade $grade"
}

# clocks
set clk_period [expr {$sdc_mode eq "shift" ? 10000.0 : [dict get $grade_periods $grade]}]
set cfg_period [expr {$sdc_mode eq "shift" ? 10000.0 : 4069.0}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [get_clocks {clk clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_cfg}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# scan enable and resets
# In func scan_en is held at 0, and in shift at 1, so each mode times only its own paths through
# the scan muxes. The layout mode leaves it free, so that hold repair also covers the shift paths.
# Both resets are held inactive through every shift, so in shift they are held at 1. That also
# removes the reset terms of est_ready and rpt_valid from the shift paths.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports {rst_n rst_cfg_n}]
}

# loads and drivers
set_load 5 [all_outputs]
if {![info exists no_port_drivers] && ![info exists ::env(SDC_NO_PORT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_max_transition 200 [current_design]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_cfg [at_mean_arrival clk_cfg]
set share [expr {$sdc_mode eq "shift" ? 0.50 : 0.0}]

# estimate stream, clk
set budget [expr {($share > 0 ? $share : 0.45) * $clk_period}]
set_input_delay {*}$on_clk -max $budget [get_ports {est_valid est_data[*] est_last}]
set_input_delay {*}$on_clk -min 0 [get_ports {est_valid est_data[*] est_last}]
set_output_delay {*}$on_clk -max $budget [get_ports est_ready]
set_output_delay {*}$on_clk -min 0 [get_ports est_ready]

# report stream, clk
set budget [expr {($share > 0 ? $share : 0.50) * $clk_period}]
set_input_delay {*}$on_clk -max $budget [get_ports rpt_ready]
set_input_delay {*}$on_clk -min 0 [get_ports rpt_ready]
set_output_delay {*}$on_clk -max $budget [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_output_delay {*}$on_clk -min 0 [get_ports {rpt_valid rpt_data[*] rpt_last}]

# register port, clk_cfg
set budget [expr {($share > 0 ? $share : 0.40) * $cfg_period}]
set_input_delay {*}$on_cfg -max $budget [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$on_cfg -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$on_cfg -max $budget [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$on_cfg -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# resets
set budget [expr {($share > 0 ? $share : 0.40) * $clk_period}]
set_input_delay {*}$on_clk -max $budget [get_ports rst_n]
set_input_delay {*}$on_clk -min 0 [get_ports rst_n]
set budget [expr {($share > 0 ? $share : 0.40) * $cfg_period}]
set_input_delay {*}$on_cfg -max $budget [get_ports rst_cfg_n]
set_input_delay {*}$on_cfg -min 0 [get_ports rst_cfg_n]

# scan: chains 0 to 15 and scan_en on clk, chain 16 on clk_cfg
# Every chain ends on the top's own flops beside its scan_out port, so the func budgets hold there
# too. Its scan_in goes straight to the tile, which is cut in func below.
set budget [expr {($share > 0 ? $share : 0.40) * $clk_period}]
for {set k 0} {$k < 16} {incr k} {
    set_input_delay {*}$on_clk -max $budget [get_ports "scan_in\[$k\]"]
    set_input_delay {*}$on_clk -min 0 [get_ports "scan_in\[$k\]"]
    set_output_delay {*}$on_clk -max $budget [get_ports "scan_out\[$k\]"]
    set_output_delay {*}$on_clk -min 0 [get_ports "scan_out\[$k\]"]
}
# scan_en never switches at speed, since transition test launches on capture, so the layout mode
# gives it the whole period to reach the sixteen tiles.
set_input_delay {*}$on_clk -max [expr {$sdc_mode eq "layout" ? 0 : $budget}] [get_ports scan_en]
set_input_delay {*}$on_clk -min 0 [get_ports scan_en]
set budget [expr {($share > 0 ? $share : 0.40) * $cfg_period}]
set_input_delay {*}$on_cfg -max $budget [get_ports {scan_in[16]}]
set_input_delay {*}$on_cfg -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$on_cfg -max $budget [get_ports {scan_out[16]}]
set_output_delay {*}$on_cfg -min 0 [get_ports {scan_out[16]}]

# scan hops into the tiles
# In func, scan_en is 0 and a tile's scan_in reaches only the SI pins of its scan flops, so nothing
# launched into a tile's scan_in is ever captured at speed (transition test launches on capture).
# The tile's view keeps its setup check on scan_in whatever scan_en is, so that check is cut here.
# The proof on the tile's netlist is flow/checks/scan_in_proof.py. Shift still times these hops.
set tile_scan_inputs [get_pins {u_tile*/scan_in[*]}]
if {$sdc_mode eq "func"} {
    set_false_path -to $tile_scan_inputs
} elseif {$sdc_mode eq "layout"} {
    # The layout mode times func clocks with scan_en free, so it cuts only the setup check of these
    # hops, which shift times at 10 ns, and keeps their hold check for repair.
    set_false_path -setup -to $tile_scan_inputs
}

# crossings between clk and clk_cfg
# The two clocks are asynchronous. Every crossing ends on a two-stage synchronizer or is a word
# held stable while its request or acknowledge is up, so its path is bounded to one clk period
# without the clock latencies, and its hold check, which has no meaning here, is removed.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_cfg] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk]

# Only cfg_req is registered in clk_cfg. Address, write flag and data go straight into the clk
# registers of the access, which load them after the synchronized request, and the master holds
# them from before cfg_req rises until cfg_ack. So these ports get one clk_cfg period into clk.
set_max_delay -ignore_clock_latency -from [get_ports {cfg_we cfg_addr[*] cfg_wdata[*]}] -to [get_clocks clk] $cfg_period
