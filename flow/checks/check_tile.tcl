# Holds a placed tile and its flow settings to the floorplan and scan targets.
# CHECK_DEF and CHECK_SETTINGS name the placed DEF and the settings file. Exits 1 on any fault.

set def_file $::env(CHECK_DEF)
set settings_file $::env(CHECK_SETTINGS)
source $settings_file
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0

proc fault {text} {
    puts "FAIL $text"
    incr ::faults
}
proc um {value} {
    expr {double($value) / $::dbu}
}
proc on_track {position offset pitch} {
    set steps [expr {($position - $offset) / $pitch}]
    expr {abs($steps - round($steps)) < 1e-3}
}

# settings
if {$core_utilization != 0.58} { fault "settings: core_utilization is $core_utilization, not 0.58" }
if {$core_area_factor != 1.2} { fault "settings: core_area_factor is $core_area_factor, not 1.2" }
if {$core_aspect != 1.5} { fault "settings: core_aspect is $core_aspect, not 1.5" }
if {[[$tech findLayer $max_routing_layer] getRoutingLevel] > 5} {
    fault "settings: routing reaches $max_routing_layer, above M5"
}

# outline and utilization
set aspect [expr {double([$core dy]) / [$core dx]}]
if {abs($aspect - 1.5) > 0.02} { fault "outline: core aspect [format %.3f $aspect], not 1.5" }
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
lassign $utilization_window low high
if {$utilization < $low || $utilization > $high} {
    fault "utilization: [format %.3f $utilization] outside $low to $high"
}
puts "utilization [format %.3f $utilization], core [format %.3f [um [$core dx]]] x [format %.3f [um [$core dy]]] um"

# keep-outs along the link edges
set bands {west 0.0 east 0.0}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] != $link_band_density} continue
    if {[$box yMin] > [$core yMin] || [$box yMax] < [$core yMax]} continue
    if {[$box xMax] - [$core xMin] <= ($link_band_width + 0.5) * $dbu} {
        dict set bands west [expr {[dict get $bands west] + [um [$box dx]]}]
    } elseif {[$core xMax] - [$box xMin] <= ($link_band_width + 0.5) * $dbu} {
        dict set bands east [expr {[dict get $bands east] + [um [$box dx]]}]
    }
}
dict for {side width} $bands {
    if {$width < 0.8 * $link_band_width} { fault "keep-out: [format %.2f $width] um of link band on the $side edge" }
}

# pins: side, layer and track of each
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set link_width 0
while {[$block findBTerm "link_in\[$link_width\]"] ne "NULL"} { incr link_width }
if {$link_width == 0} { fault "pins: no link_in" }
for {set bit 0} {$bit < $link_width} {incr bit} {
    set west [pin_box "link_in\[$bit\]"]
    set east [pin_box "link_out\[$bit\]"]
    if {![llength $east]} { fault "pins: no link_out\[$bit\]"; continue }
    lassign $west west_layer west_x0 west_y0 west_x1 west_y1
    lassign $east east_layer east_x0 east_y0 east_x1 east_y1
    if {$west_layer ne $link_layer || $east_layer ne $link_layer} { fault "pins: link bit $bit on $west_layer and $east_layer" }
    if {$west_x0 != [$die xMin]} { fault "pins: link_in\[$bit\] is not on the west edge" }
    if {$east_x1 != [$die xMax]} { fault "pins: link_out\[$bit\] is not on the east edge" }
    set west_y [um [expr {($west_y0 + $west_y1) / 2}]]
    set east_y [um [expr {($east_y0 + $east_y1) / 2}]]
    if {$west_y != $east_y} { fault "pins: link bit $bit at y $west_y in and $east_y out" }
    if {![on_track $west_y $link_offset $link_pitch]} { fault "pins: link bit $bit is off the $link_layer tracks" }
}
set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set reach [expr {0.1 * [um [$die dx]]}]
foreach name $south_pins {
    set box [pin_box $name]
    if {![llength $box]} { fault "pins: no $name"; continue }
    lassign $box layer x0 y0 x1 y1
    set x [um [expr {($x0 + $x1) / 2}]]
    if {$layer ne $south_layer} { fault "pins: $name on $layer" }
    if {$y0 != [$die yMin]} { fault "pins: $name is not on the south edge" }
    if {abs($x - $middle) > $reach} { fault "pins: $name at x $x, away from the middle of the south edge" }
    if {![on_track $x $south_offset $south_pitch]} { fault "pins: $name is off the $south_layer tracks" }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 5} { fault "layers: pin [$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}

# no wire above M5, supply or signal
set in [open $def_file]
set above 0
while {[gets $in line] >= 0} {
    if {[regexp {(ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M[6-9]|Pad)\M} $line -> kind layer]} { incr above }
}
close $in
if {$above} { fault "layers: $above wire segments above M5" }

# scan: every flop on exactly one chain, chains from scan_in[k] to scan_out[k], balanced
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    if {[$master findMTerm SI] ne "NULL"} { incr scan_flops } elseif {![string match ICG* [$master getName]]} {
        incr plain_flops
        fault "scan: [$inst getName] is no scan flop"
    }
}
set chain 0
set lengths {}
set on_chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
        set found [next_in_chain $net]
        if {[llength $found] != 1} { fault "scan: chain $chain splits or stops after $length flops"; break }
        set step [lindex $found 0]
        if {[string match "*BTerm*" $step]} {
            if {[$step getName] ne "scan_out\[$chain\]"} { fault "scan: chain $chain ends on [$step getName]" }
            break
        }
        set last [$step getName]
        incr length
        if {$length > $scan_flops} { fault "scan: chain $chain loops"; break }
        set net [[$step findITerm QN] getNet]
    }
    if {[string match "*sync*stage*" $last]} { fault "scan: chain $chain ends on synchronizer stage $last" }
    lappend lengths $length
    incr on_chain $length
    incr chain
}
if {$chain != $scan_chains} { fault "scan: $chain chains, not $scan_chains" }
if {$on_chain != $scan_flops} { fault "scan: $on_chain of $scan_flops scan flops on chains" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fault "scan: chains unbalanced, $lengths flops"
}
puts "scan: $chain chains of $lengths flops"

if {$faults} {
    puts "check_tile: $faults faults"
    exit 1
}
puts "check_tile: pass"
