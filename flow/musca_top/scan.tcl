# Scan flops in place of plain ones; chains are stitched after the first placement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach {plain twin} $scan_twins {
        if {![regexp "^${plain}(x\[0-9\]+_ASAP7_75t_\[A-Z\]+)\$" $name -> suffix]} continue
        set master [$db findMaster $twin$suffix]
        if {$master eq "NULL"} {
            error "scan: no scan twin for [$inst getName] ($name)"
        }
        replace_with_twin $block $inst $master $scan_enable
        incr swapped
    }
}
puts "scan: $swapped flops swapped"

# clock gates pass the clock while scan_en is high
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
    }
}

global_connect
