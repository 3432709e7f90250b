# Libraries, design and constraints for every musca_top stage

set platform $::env(PLATFORM_DIR)

# technology, cells, SRAMs and the tile
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $sram_masters {
    read_lef $platform/lef/$sram.lef
}
read_lef $::env(TILE_LEF)

# corners: SS alone up to placement, SS and FF from the clock tree on, and one a session for the views
if {[info exists ::env(FLOW_CORNER)]} {
    set corners [list $::env(FLOW_CORNER)]
} elseif {[dict exists $stage_corners $::env(FLOW_STAGE)]} {
    set corners [dict get $stage_corners $::env(FLOW_STAGE)]
} else {
    set corners ss
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set process [string toupper $corner]
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        foreach group [list SEQ_%s_${process}_nldm_220123.lib INVBUF_%s_${process}_nldm_220122.lib.gz SIMPLE_%s_${process}_nldm_211120.lib.gz AO_%s_${process}_nldm_211120.lib.gz OA_%s_${process}_nldm_211120.lib.gz] {
            read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
        }
    }
    # The SRAMs have a typical view only; the SDC derates it.
    foreach sram $sram_masters {
        read_liberty {*}$scene $platform/lib/NLDM/$sram.lib
    }
    read_liberty {*}$scene [string map [list _ss.lib _$corner.lib] $::env(TILE_LIB)]
}

# design
if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
    read_db $::env(FLOW_INPUT)
} else {
    read_verilog $::env(FLOW_INPUT)
    link_design $top_module
}

# Databases from the clock tree on hold a built tree, so port budgets count from its mean arrival.
set ::clock_tree_built [regexp {^[4-9]_} [file tail $::env(FLOW_INPUT)]]
set sdc_mode [expr {[info exists ::env(FLOW_SDC_MODE)] ? $::env(FLOW_SDC_MODE) : "layout"}]
read_sdc $::env(SDC_FILE)

# wires and layers
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
}
set_dont_use $::env(DONT_USE_CELLS)
