# Setup and hold of each SRAM gate's enable at the stage's corners, on placement estimates

set enable_scenes [expr {[llength $corners] > 1 ? {ss ff} : {{}}}]
set out [open $output_dir/reports/[file tail $output]_enables.rpt w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set enable [get_pins "[$gate getName]/ENA"]
    set figures {}
    foreach scene $enable_scenes {
        set corner [expr {$scene eq "" ? "ss" : $scene}]
        set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
        foreach {check delay} {setup max hold min} {
            if {$scene eq "ss" && $check eq "hold" || $scene eq "ff" && $check eq "setup"} continue
            set path [lindex [find_timing_paths {*}$option -path_delay $delay -to $enable] 0]
            lappend figures [format "%s %s %.1f ps" $check $corner [expr {[$path slack] * 1e12}]]
        }
    }
    set line [format "%-36s %-22s %s" [$gate getName] [[$gate getMaster] getName] [join $figures ", "]]
    puts $out $line
    puts "enables: $line"
}
close $out
