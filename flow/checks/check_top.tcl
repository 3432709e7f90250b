# Holds the placed top and its flow settings to the floorplan and scan targets.
# CHECK_DEF, CHECK_SETTINGS and TILE_LEF name the placed DEF, the settings and the tile's LEF. Exits 1 on any fault.

set def_file $::env(CHECK_DEF)
source $::env(CHECK_SETTINGS)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $sram_masters {
    read_lef $platform/lef/$sram.lef
}
read_lef $::env(TILE_LEF)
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
proc master_of {name} {
    [ord::get_db] findMaster $name
}

# settings
if {[[$tech findLayer $max_routing_layer] getRoutingLevel] != 7} { fault "settings: routing ends at $max_routing_layer, not M7" }
if {$tile_channel > $channel_limit} { fault "settings: tile channel of $tile_channel um over $channel_limit um" }

# tiles by index, rows and orientation
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $tile_master} {
        regexp {(\d+)\D*$} [$inst getName] -> index
        dict set tiles $index $inst
    } elseif {$name in $sram_masters} {
        lappend srams $inst
    }
}
if {[dict size $tiles] != 16} { fault "tiles: [dict size $tiles] placed, not 16" }
for {set index 0} {$index < 16} {incr index} {
    if {![dict exists $tiles $index]} continue
    set orient [[dict get $tiles $index] getOrient]
    set wanted [expr {$index < 8 ? "R0" : "R180"}]
    if {$orient ne $wanted} { fault "tiles: tile $index in $orient, not $wanted" }
}

# channels between neighbours in a row and between the rows
set gaps {}
foreach first {0 8} {
    for {set index $first} {$index < $first + 7} {incr index} {
        set a [[dict get $tiles $index] getBBox]
        set b [[dict get $tiles [expr {$index + 1}]] getBBox]
        set gap [expr {$index < 8 ? [um [expr {[$b xMin] - [$a xMax]}]] : [um [expr {[$a xMin] - [$b xMax]}]]}]
        lappend gaps $gap
        if {[$a yMin] != [$b yMin]} { fault "tiles: tiles $index and [expr {$index + 1}] are not in one row" }
    }
}
for {set index 0} {$index < 8} {incr index} {
    set above [[dict get $tiles $index] getBBox]
    set below [[dict get $tiles [expr {15 - $index}]] getBBox]
    lappend gaps [um [expr {[$above yMin] - [$below yMax]}]]
}
foreach gap $gaps {
    if {$gap > $channel_limit || $gap < $tile_channel - 2 * $track_pitch} {
        fault "channels: a channel of [format %.3f $gap] um"
    }
}
puts [format "channels: %.3f to %.3f um" [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]

# die from the floorplan rule, with no area beyond the column, the array and the strips
set tile_width [um [[master_of $tile_master] getWidth]]
set tile_height [um [[master_of $tile_master] getHeight]]
set sram_width [um [[master_of fakeram_256x128] getWidth]]
set tile_pitch [expr {ceil(($tile_width + $tile_channel) / $track_pitch - 1e-6) * $track_pitch}]
set wanted_width [expr {4 * $sram_width + 2 * $sram_channel + $link_strip + 7 * $tile_pitch + $tile_width + $turn_strip}]
set wanted_height [expr {2 * $tile_height + $tile_channel + $north_strip}]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {[info exists held_core_size]} {
    # an earlier release's core, held around smaller tiles: exactly that core, and room in it for the rule's
    lassign $held_core_size held_width held_height
    if {abs($core_width - $held_width) > 0.0005 || abs($core_height - $held_height) > 0.0005} {
        fault "die: core [format %.3f $core_width] x [format %.3f $core_height] um, not the held [format %.3f $held_width] x [format %.3f $held_height] um"
    }
    if {$core_width < $wanted_width || $core_height < $wanted_height} {
        fault "die: the held core is smaller than the rule's [format %.3f $wanted_width] x [format %.3f $wanted_height] um"
    }
    puts [format "die: held core, %.3f um free at the east end" [expr {$core_width - $wanted_width}]]
} else {
    if {$core_width - $wanted_width > $site_width || $core_width < $wanted_width} {
        fault "die: core width [format %.3f $core_width] um, not [format %.3f $wanted_width] um rounded to the site"
    }
    if {$core_height - $wanted_height > 2 * $row_height || $core_height < $wanted_height} {
        fault "die: core height [format %.3f $core_height] um, not [format %.3f $wanted_height] um rounded to rows"
    }
}
set aspect [expr {double([$die dx]) / [$die dy]}]
lassign $aspect_band aspect_min aspect_max
if {$aspect < $aspect_min || $aspect > $aspect_max} { fault "die: aspect [format %.2f $aspect] outside $aspect_min to $aspect_max" }
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, aspect %.2f" [um [$die dx]] [um [$die dy]] $core_width $core_height $aspect]

# Every hop leaves one tile and enters the next on the same M4 track.
set grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
set link_width 0
while {[[master_of $tile_master] findMTerm "link_in\[$link_width\]"] ne "NULL"} { incr link_width }
set misses 0
foreach from [dict keys $tiles] {
    if {$from == 7 || $from == 15} continue
    set out_tile [dict get $tiles $from]
    set in_tile [dict get $tiles [expr {$from + 1}]]
    for {set bit 0} {$bit < $link_width} {incr bit} {
        set out [[$out_tile findITerm "link_out\[$bit\]"] getBBox]
        set in [[$in_tile findITerm "link_in\[$bit\]"] getBBox]
        set out_y [expr {([$out yMin] + [$out yMax]) / 2}]
        set in_y [expr {([$in yMin] + [$in yMax]) / 2}]
        if {$out_y != $in_y || ($out_y - $track_origin) % $track_step} {
            if {[incr misses] <= 5} { fault "link: bit $bit from tile $from to [expr {$from + 1}] at y [um $out_y] and [um $in_y]" }
        }
    }
}
if {$misses > 5} { fault "link: [expr {$misses - 5}] more bits off track" }
puts "link: 14 hops of $link_width bits checked, $misses off track"

# The turnaround register splits the turn from tile 7 to tile 8, so that no hop is longer than half
# the longest turn (a tile's height and half the middle channel) and the width of the turn strip.
set turn_hop_limit [expr {$tile_height + $tile_channel / 2 + $turn_strip}]
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc tile_pin_along {net direction} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $::tile_master} { return $iterm }
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            if {$direction eq "back" && [$iterm isOutputSignal]} { set next [[$inst findITerm A] getNet] }
            if {$direction eq "forward" && [$iterm isInputSignal]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal]} { set next [$out getNet] } }
            }
        }
        set net $next
    }
    return ""
}
set turn_flops 0
set longest_hop 0.0
foreach inst [$block getInsts] {
    if {![string match u_turn.* [$inst getName]] || ![[$inst getMaster] isSequential] || [$inst findITerm D] eq "NULL"} continue
    set from [tile_pin_along [[$inst findITerm D] getNet] back]
    set to [tile_pin_along [[$inst findITerm QN] getNet] forward]
    if {$from eq "" || $to eq ""} continue
    incr turn_flops
    lassign [pin_centre [$inst findITerm D]] x y
    foreach end [list $from $to] {
        lassign [pin_centre $end] end_x end_y
        set hop [um [expr {abs($end_x - $x) + abs($end_y - $y)}]]
        set longest_hop [expr {max($longest_hop, $hop)}]
        if {$hop > $turn_hop_limit} { fault [format "turn: [$inst getName] is %.1f um from [[$end getInst] getName]/[[$end getMTerm] getName]" $hop] }
    }
}
if {$turn_flops < 300} { fault "turn: only $turn_flops turnaround flops found between tiles 7 and 8" }
puts [format "turn: %d flops between tiles 7 and 8, longest hop %.1f um" $turn_flops $longest_hop]

# pins: estimate stream west, every other signal north
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M7"} { fault "pins: supply pin $name on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} { fault "pins: $name is not placed"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[string match est_* $name]} {
        if {[$box xMin] != [$die xMin]} { fault "pins: $name is not on the west edge" }
    } elseif {[$box yMax] != [$die yMax]} {
        fault "pins: $name is not on the north edge"
    }
    if {[[$box getTechLayer] getRoutingLevel] > 7} { fault "pins: $name above M7" }
}

# SRAMs: result and curve stores and the middle estimate stack mirrored, so that each pin edge
# faces a logic channel
foreach sram $srams {
    set name [$sram getName]
    set wanted R0
    if {[string match *result* $name] || [string match *curve* $name] || [regexp {u_est_ram\\?\[(1|4)\\?\]} $name]} { set wanted MY }
    if {[$sram getOrient] ne $wanted} { fault "macros: $name in [$sram getOrient], not $wanted" }
    set box [$sram getBBox]
    set edge [expr {[$sram getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set reach [expr {round(($sram_channel - 1.0) * $dbu)}]
    foreach other [concat $srams [dict values $tiles]] {
        if {$other eq $sram} continue
        set obox [$other getBBox]
        if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
        if {[$sram getOrient] eq "MY" && [$obox xMin] >= $edge && [$obox xMin] < $edge + $reach} {
            fault "macros: the pins of $name face [$other getName]"
        }
        if {[$sram getOrient] ne "MY" && [$obox xMax] <= $edge && [$obox xMax] > $edge - $reach} {
            fault "macros: the pins of $name face [$other getName]"
        }
    }
}

# no wire above M7
set in [open $def_file]
set above 0
while {[gets $in line] >= 0} {
    if {[regexp {(ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M[89]|Pad)\M} $line]} { incr above }
}
close $in
if {$above} { fault "layers: $above wire segments above M7" }

# placed utilization of the control column, the area west of the array that the SRAMs leave
set array_west [tcl::mathfunc::min {*}[lmap tile [dict values $tiles] { [$tile getBBox] xMin }]]
set column_area [expr {double($array_west - [$core xMin]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$box xMin] >= $array_west || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$box dx]) * [$box dy]}]
    if {[$master isBlock]} {
        set column_area [expr {$column_area - $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "utilization %.3f of the control column beside its SRAMs" [expr {$cell_area / $column_area}]]

# Scan: 17 chains from scan_in[k] to scan_out[k]; chain k passes tile k, chain 16 holds the clk_cfg flops.
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[$master getName] eq $::tile_master && [string match scan_in* $pin]} {
                lappend found [list tile $inst $pin]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

# the clock port that a flop's clock comes from, through buffers and clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set term [$driver findITerm $input]
        if {$term eq "NULL"} break
        set net [$term getNet]
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[$master findMTerm SI] ne "NULL"} { incr scan_flops } elseif {![string match ICG* [$master getName]]} {
        fault "scan: [$inst getName] is no scan flop"
    }
}
set on_chain 0
set summary {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { fault "scan: no scan_in\[$chain\]"; continue }
    set net [$term getNet]
    set flops 0
    set tiles_on {}
    set last ""
    set wanted_clock [expr {$chain == 16 ? "clk_cfg" : "clk"}]
    while 1 {
        set found [next_in_chain $net]
        if {[llength $found] != 1} { fault "scan: chain $chain splits or stops after $flops flops"; break }
        lassign [lindex $found 0] kind object pin
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} { fault "scan: chain $chain ends on $object" }
            break
        }
        if {$kind eq "tile"} {
            regexp {(\d+)\D*$} [$object getName] -> index
            lappend tiles_on "$index/$pin"
            set out_pin [string map {scan_in scan_out} $pin]
            set net [[$object findITerm $out_pin] getNet]
            set last [$object getName]
            if {$net eq "NULL"} { fault "scan: chain $chain stops at [$object getName]/$out_pin"; break }
            continue
        }
        set last [$object getName]
        if {[clock_source $object] ne $wanted_clock} { fault "scan: chain $chain holds $last on [clock_source $object]" }
        incr flops
        if {$flops > $scan_flops} { fault "scan: chain $chain loops"; break }
        set net [[$object findITerm QN] getNet]
    }
    set wanted_tiles [expr {$chain == 16 ? {} : [list "$chain/scan_in\[0\]" "$chain/scan_in\[1\]"]}]
    if {$tiles_on ne $wanted_tiles} { fault "scan: chain $chain passes tiles {$tiles_on}, not {$wanted_tiles}" }
    if {[string match "*_sync.stage*" $last]} { fault "scan: chain $chain ends on synchronizer stage $last" }
    incr on_chain $flops
    lappend summary $flops
}
if {[$block findBTerm "scan_in\[$scan_chains\]"] ne "NULL"} { fault "scan: more than $scan_chains chains" }
if {$on_chain != $scan_flops} { fault "scan: $on_chain of $scan_flops top flops on chains" }
puts "scan: $scan_chains chains, top flops on each: $summary"

if {$faults} {
    puts "check_top: $faults faults"
    exit 1
}
puts "check_top: pass"
