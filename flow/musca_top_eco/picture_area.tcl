# Picture of the ECO's area: the added cells' bounding box with a margin, on the given layout

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$sram.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# the window comes from the ECO's cells, found in the ECO's layout; the picture before uses the same
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set margin 5.0
set area {}
set names [split [string trim [read [open $::env(PICTURE_CELLS)]]] \n]
set window_file [file rootname $::env(PICTURE_CELLS)].window
if {[file exists $window_file] && ![string match *after* $::env(PICTURE_PNG)]} {
    set area [string trim [read [open $window_file]]]
} else {
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        set corners [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
            [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
        if {$area eq ""} {
            set area $corners
        } else {
            lassign $area x0 y0 x1 y1
            lassign $corners a0 b0 a1 b1
            set area [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        }
    }
    lassign $area x0 y0 x1 y1
    set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    set out [open $window_file w]
    puts $out $area
    close $out
}

# new cells highlighted where they exist
foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        gui::highlight_inst $name 1
    }
}
save_image -area $area -resolution 0.02 $::env(PICTURE_PNG)
