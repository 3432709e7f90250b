# Scan insertion by database edits, for every block

# The scan twin has two more pins, so swapMaster refuses it: build a new instance under the old name.
proc replace_with_twin {block inst master scan_enable} {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    $twin setOrient $orient
    $twin setLocation {*}$location
    if {$status ne "NONE"} { $twin setPlacementStatus $status }
    return $twin
}

# Serpentine order through a set of flops: vertical bands of the given width, up one band and down the next.
proc serpentine {insts band_width} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($x / $band_width)}]
        set along [expr {$band % 2 ? -$y : $y}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

# Chains from scan_in[k] to scan_out[k] through the given flops, in order. The output port's old driver goes.
proc stitch_chain {block index flops} {
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set out_term [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            $iterm disconnect
            set used [lmap other [$driver getITerms] {
                expr {[$other isOutputSignal] && [$other getNet] ne "NULL" ? 1 : [continue]}
            }]
            if {[string match TIE* [[$driver getMaster] getName]] && ![llength $used]} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set previous $in_net
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${index}_[$flop getName]"]
            [$flop findITerm QN] connect $previous
        }
    }
    $out_term disconnect
    $out_term connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
}
