# Timing at the SRAM macros of the routed top, one mode and corner a session

set databases_written 1
set corner [lindex $corners 0]
if {[llength $corners] != 1} { error "sram_timing: give one corner (FLOW_CORNER)" }
# The setup takes the tree as built from the database's name (4_ to 9_), and any other name would
# leave every clock ideal.
if {!$::clock_tree_built} { error "sram_timing: $::env(FLOW_INPUT) is not named as a database with a built tree" }

# The port budgets were set against the registers' mean before any wire was known, so the
# constraints are read again once the parasitics are in, and the parasitics after them, because a
# load that the constraints set after the parasitics is otherwise timed wrongly.
set spef $::env(SRAM_TIMING_SPEF)
read_spef $spef
read_sdc $::env(SDC_FILE)
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "Found *" $line]} { dict set unannotated $line 1 }
}

set out [open $output.part w]
proc emit {args} { puts $::out [join $args "\t"] }
proc ps {value} {
    if {![regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} $value]} { error "sram_timing: no time ($value)" }
    format %.2f $value
}

# An arrival taken on an unannotated net would silently leave its wire out.
proc driver_of {net} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { error "sram_timing: net [get_full_name $net] has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
    if {[dict exists $::unannotated [get_full_name $driver]]} { error "sram_timing: net [get_full_name $net] is not fully annotated by $::spef" }
    return $driver
}
proc master_of {pin} { get_property [get_property $pin instance] ref_name }
proc clock_arrival {pin} { ps [get_property $pin arrival_max_rise] }
proc worst_path {args} {
    set worst {}
    foreach path [find_timing_paths {*}$args] {
        if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}
proc end_figures {path} {
    if {![llength $path]} { return {none none none} }
    set point [lindex [get_property $path points] end]
    list [ps [get_property $path slack]] [ps [get_property $point arrival]] [ps [get_property $point required]]
}
proc pins_named {pins patterns} {
    set found {}
    foreach pin $pins {
        foreach pattern $patterns {
            if {[string match $pattern [get_property $pin lib_pin_name]]} { lappend found $pin; break }
        }
    }
    return $found
}

emit session $sdc_mode $corner [ps [get_property [get_clocks clk] period]] $::env(FLOW_INPUT) $spef

# macros, by master
set macros {}
foreach macro [get_cells -quiet -filter "ref_name =~ fakeram_*" *] { dict set macros [get_full_name $macro] $macro }
if {![dict size $macros]} { error "sram_timing: no fakeram_* macro in $::env(FLOW_INPUT)" }

# every register's mean, tiles and macros left out
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell_master [master_of $pin]
    if {$cell_master eq $tile_master || [string match fakeram_* $cell_master] || [string match ICG* $cell_master]} continue
    lappend arrivals [clock_arrival $pin]
}
emit registers [llength $arrivals] [ps [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]

# register and clock gate clock pins
set sequential_clock_pins {}
foreach pin [all_registers -clock_pins] { dict set sequential_clock_pins [get_full_name $pin] 1 }

# each macro's clock cell, a buffer or a clock gate
foreach macro_name [lsort [dict keys $macros]] {
    set pins [get_pins -of_objects [dict get $macros $macro_name]]
    dict set macro_inputs $macro_name [pins_named $pins {addr_in* we_in wd_in* ce_in}]
    dict set macro_outputs $macro_name [pins_named $pins rd_out*]
    set clock_pin [pins_named $pins clk]
    set driver [driver_of [get_nets -of_objects $clock_pin]]
    set clock_cell [get_property $driver instance]
    set gate [string match ICG* [master_of $driver]]
    set clock_input [pins_named [get_pins -of_objects $clock_cell] [expr {$gate ? "CLK" : "A"}]]
    if {[llength $clock_input] != 1} { error "sram_timing: [get_full_name $clock_cell] ([master_of $driver]) is neither a buffer nor a clock gate" }
    set upper [get_nets -of_objects $clock_input]
    driver_of $upper
    dict set clocking $macro_name [list $clock_pin $clock_cell $gate $clock_input $upper]
    dict set clock_cells [get_full_name $clock_cell] 1
}

# Registers and clock gates on the clock cell's input net. The SRAMs' own clock cells are left out,
# so that the same pins are listed before and after their buffers become gates.
foreach macro_name [dict keys $clocking] {
    lassign [dict get $clocking $macro_name] clock_pin clock_cell gate clock_input upper
    emit macro $macro_name [get_property [dict get $macros $macro_name] ref_name] [clock_arrival $clock_pin] \
        [get_full_name $clock_cell] [master_of $clock_input] [clock_arrival $clock_input] [get_full_name $upper]
    foreach pin [get_pins -of_objects $upper -filter "direction == input"] {
        if {![dict exists $sequential_clock_pins [get_full_name $pin]] && ![string match ICG* [master_of $pin]]} continue
        if {[string match fakeram_* [master_of $pin]] || [master_of $pin] eq $tile_master} continue
        if {[dict exists $clock_cells [get_full_name [get_property $pin instance]]]} continue
        emit neighbour $macro_name [get_full_name $pin] [master_of $pin] [clock_arrival $pin]
    }
}

# The enable's lead on ce_in is the difference of their required times on the setup check.
foreach macro_name [dict keys $clocking] {
    lassign [dict get $clocking $macro_name] clock_pin clock_cell gate
    if {!$gate} continue
    set enable [pins_named [get_pins -of_objects $clock_cell] ENA]
    driver_of [get_nets -of_objects $enable]
    set chip_enable [pins_named [get_pins -of_objects [dict get $macros $macro_name]] ce_in]
    emit gate $macro_name [get_full_name $clock_cell] [master_of $enable] \
        {*}[end_figures [worst_path -to $enable -path_delay max]] \
        {*}[end_figures [worst_path -to $enable -path_delay min]] \
        {*}[end_figures [worst_path -to $chip_enable -path_delay max]]
}

# Paths in the window, setup at SS and hold at FF, each pair of start and end once at its worst.
# The worst path into and out of each macro follows, whatever its slack.
# The router's timer takes a gate's inputs that share one net as switching together, and sign-off's
# timer does not, so a path through such a gate can read less slack here (8 ps of hold at FF at
# most on release 1.3's top, on the result store's inputs).
set setup_window 60
set hold_window 20
set side [expr {$corner eq "ff" ? "min" : "max"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set window [expr {$side eq "max" ? $setup_window : $hold_window}]
emit window $check [ps $window]
set all_inputs [concat {*}[dict values $macro_inputs]]
set all_outputs [concat {*}[dict values $macro_outputs]]
set listed {}
foreach ends [list [find_timing_paths -to $all_inputs -path_delay $side -slack_max $window -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint] \
              [find_timing_paths -through $all_outputs -path_delay $side -slack_max $window -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint]] {
    foreach path $ends {
        set key [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        set slack [get_property $path slack]
        if {![dict exists $listed $key] || $slack < [dict get $listed $key]} { dict set listed $key $slack }
    }
}
dict for {key slack} $listed { emit path $check {*}$key [ps $slack] }

foreach macro_name [dict keys $macro_inputs] {
    foreach direction {into out_of} selection [list [list -to [dict get $macro_inputs $macro_name]] [list -through [dict get $macro_outputs $macro_name]]] {
        set worst [worst_path {*}$selection -path_delay $side]
        if {![llength $worst]} {
            emit worst $macro_name $direction $check none none none
            continue
        }
        emit worst $macro_name $direction $check [ps [get_property $worst slack]] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
    }
}

emit end
close $out
file rename -force $output.part $output.tsv
