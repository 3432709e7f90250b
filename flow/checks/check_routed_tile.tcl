# Holds the routed tile to the targets that sign-off does not judge: utilization, SLVT share, insertion delay and skew.
# CHECK_DB names the database and CHECK_SPEF its parasitics. Exits 1 on any fault.

set ::env(FLOW_STAGE) final
set ::env(FLOW_INPUT) $::env(CHECK_DB)
set flow_dir [file dirname [info script]]/../musca_tile
source $flow_dir/settings.tcl
source $flow_dir/setup.tcl
source [file dirname [info script]]/../lib/report.tcl

foreach corner $corners {
    read_spef -corner $corner $::env(CHECK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set faults 0
proc fault {text} {
    puts "FAIL $text"
    incr ::faults
}

# utilization, fillers and decaps left out
set utilization [core_utilization]
lassign $routed_utilization_window low high
if {$utilization < $low || $utilization > $high} {
    fault "utilization: [format %.3f $utilization] outside $low to $high"
}
puts "utilization [format %.3f $utilization]"

# SLVT share of the cells, taps, fillers and decaps left out
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set share [expr {double($slvt) / $cells}]
if {$share > $slvt_limit} { fault "SLVT: [format %.1f [expr {100 * $share}]]% of $cells cells" }
puts "SLVT [format %.1f [expr {100 * $share}]]% of $cells cells"

# insertion delay and skew at each corner
foreach corner $corners {
    set arrivals [register_arrivals $corner $corners]
    set insertion [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
    if {$insertion > $insertion_limit} { fault "clock: insertion [format %.1f $insertion] ps at $corner" }
    if {$skew > $skew_limit} { fault "clock: skew [format %.1f $skew] ps at $corner" }
    puts "clock at $corner: insertion [format %.1f $insertion] ps, skew [format %.1f $skew] ps"
}

if {$faults} {
    puts "check_routed_tile: $faults faults"
    exit 1
}
puts "check_routed_tile: pass"
