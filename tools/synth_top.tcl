# Synthesis of the control top, with the tile as a black box timed by its Liberty.
# Words: top, output folder, SDC, the macros' Liberty files (one list), then the sources.

lassign $argv top out sdc macro_libs
set sources [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set_thread_count $threads

# cells at SS as for the tile, then the SRAMs and the tile; the first file sets the time unit
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ_%s_SS_nldm_220123.lib INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty {*}$libs {*}$macro_libs
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers as written, for the equivalence check and scan
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# units keep their names on the cells, for counts by unit
set_keep_hierarchy -all -across

read_rtl -top $top -blackbox musca_tile {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# Synthesis alone sees 100 ps more setup uncertainty on clk than the SDC's 27 ps. Left to itself it builds
# every path to about 0 ps of its own layout estimate, which leaves nothing for placement, the tree and repair.
set_clock_uncertainty -setup 127 [get_clocks clk]

source $platform/setRC.tcl

file mkdir $out/stages
synthesize -stages $out/stages
write_netlist -flat -paths $out/$top.v
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out/paths.rpt
report_wns
report_tns
