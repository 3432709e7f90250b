# Placement as release 1.3's, with each SRAM gate's clock pin ahead of the ideal clock by its lead

set sram_gate_pins {}
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "place: [$inst getName] is clocked by [$gate getName], not by a clock gate"
    }
    lappend sram_gate_pins [get_pins "[$gate getName]/CLK"]
    lappend sram_clock_pins [get_pins "[$inst getName]/clk"]
}
# A pin's ideal latency holds for the clock network beyond it too, so the macros get theirs back.
set_clock_latency -[expr {double($sram_gate_lead)}] $sram_gate_pins
set_clock_latency 0.0 $sram_clock_pins
puts "place: [llength $sram_gate_pins] SRAM gates timed $sram_gate_lead ps ahead of the ideal clock"

source [file dirname [info script]]/../musca_top/place.tcl

source [file dirname [info script]]/enables.tcl
