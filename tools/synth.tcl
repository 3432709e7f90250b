# Synthesis of one block: netlist, equivalence stages, reports.
# Words: top, output folder, SDC, then the sources.

lassign $argv top out sdc
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

set_thread_count $threads

# libraries at SS: LVT first, so it sets the flops; RVT and SLVT for the rest
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ_%s_SS_nldm_220123.lib INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty {*}$libs
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# cells that have no scan twin, or that the layout bars
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers stay as written, with their own polarity, for the equivalence check and scan
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units keep their names on the cells, for counts by unit; logic is still optimised across their borders
set_keep_hierarchy -all -across

# Clock gating (the low-power build): enables of at least CLOCK_GATE_MIN_BITS register bits become the
# kit's integrated clock gate, ICGx1 in RVT as the RTL's own gates, with up to CLOCK_GATE_MAX_BITS
# bits behind one gate where that is given; the flow ties their test enable to scan_en. The proof
# then needs synthesis's hints.
set gating [expr {[info exists ::env(CLOCK_GATE_MIN_BITS)] && $::env(CLOCK_GATE_MIN_BITS) ne ""}]
if {$gating} {
    set bank_limit {}
    if {[info exists ::env(CLOCK_GATE_MAX_BITS)] && $::env(CLOCK_GATE_MAX_BITS) ne ""} {
        set bank_limit [list -max_bits $::env(CLOCK_GATE_MAX_BITS)]
    }
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(CLOCK_GATE_MIN_BITS) {*}$bank_limit
}

read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# wires as the router's estimate
source $platform/setRC.tcl

file mkdir $out/stages
synthesize -stages $out/stages
write_netlist -flat -paths $out/$top.v
if {$gating} {
    write_hints $out/hints
    write_register_record -flat $out/registers.tsv
}
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out/paths.rpt
report_wns
report_tns
