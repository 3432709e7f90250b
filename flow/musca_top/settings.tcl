# musca_top flow settings, by stage

# design
set top_module musca_top
set tile_master musca_tile
set sram_masters {fakeram_256x128 fakeram_256x64}

# floorplan
set core_margin 1.08
set tile_channel 8.0
set channel_limit 10.0
set sram_channel 10.0
set link_strip 10.0
set turn_strip 12.0
# Gap between two stacked SRAMs. At 0.54 um the pins next to the shared edge could be reached, but
# the global router ran one track over where the column's east-west wires squeeze between the
# banks, so the gap is eight rows.
set sram_stack_gap 3.24
# The north band above row A holds the port buffers, the clock root and the logic near the north
# ports. Its height brings the die to about 3.1:1, inside the slot of 2.85 to 3.15 that the chip
# floorplan gives the block, since the column cannot narrow below its four SRAM stacks.
set north_strip 20.52
set aspect_band {2.85 3.15}
set track_pitch 0.048
set track_offset 0.012
set place_site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo {1.08 0.54}

# pins
set pin_layer_west M4
set pin_layer_north M5
set pin_corner_gap 2.0
set pin_min_distance 0.288

# power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set grid_width 0.576
set grid_spacing 0.096
set grid_pitch 5.4
set supply_width 0.544
set supply_spacing 0.096
set supply_pitch 5.4
set sram_strap_pitch 2.7

# scan
set scan_chains 17
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
# chain k takes this many of the top's clk flops at each of its two ports
set scan_port_flops 4
set scan_band_width 10.0

# placement
set place_density 0.75
set min_routing_layer M2
set max_routing_layer M7
set port_buffer BUFx4_ASAP7_75t_R
set max_wire_length 200
set setup_margin 10

# timing corners of each stage; every other stage runs at SS alone
set stage_corners {cts {ss ff} route {ss ff} eco {ss ff} final {ss ff}}

# clock tree
set clock_wire_layer M6
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
# The first trunk buffer is weak on purpose. Its delay puts the tile pins at about 230 ps by the
# placement estimate, so that the tiles' flops (about 170 ps further in) arrive closer to the registers.
set clock_trunk_top_buffer BUFx4f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
set clock_cluster_size 24
set clock_cluster_diameter 40
# further options of the tree builder
set clock_tree_args {}
set tile_pin_insertion_limit 245
set insertion_limit 595
set skew_limit 100
# an SRAM clocked later than this after the registers' mean moves up one level of the tree (ps)
set sram_clock_late 15
# a branch of port registers moves up one level of the tree when it is this much after their mean on average (ps)
set port_clock_late 35
# the tile's own insertion from its clock pin to its flops at SS, from the tile's clock tree report (ps)
set tile_flop_insertion 166
# the turnaround's branch moves up one level when its flops are this much after the tiles' flops (ps)
set turn_clock_late 15
set turn_clock_rounds 2

# timing repair after the tree
set hold_margin 15
# The platform bars every *xp* cell, the delay cells among them; hold repair gets the RVT ones back.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
# Held-back capacity as in the tile, where M4 carries the link and needs less held back than M2 and M3.
set route_adjustments {M2 0.20 M3 0.15 M4 0.15 M5 0.10 M6 0.10 M7 0.10}
# Each threshold flavour has its own implant, so every flavour needs its own fillers.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# ECO on the routed top
set eco_hold_margin 8
set eco_setup_margin 5
# delay of each delay cell at FF on a short routed net (ps), and the ratio of SS to FF delay
set eco_delay_cells {HB1xp67_ASAP7_75t_R 11 HB2xp67_ASAP7_75t_R 19 HB3xp67_ASAP7_75t_R 26 HB4xp67_ASAP7_75t_R 33}
set eco_slow_factor 2.8

# a grade's own settings, after release 1.1's
if {[info exists ::env(MUSCA_GRADE)] && $::env(MUSCA_GRADE) ne ""} {
    source [file dirname [info script]]/settings_$::env(MUSCA_GRADE).tcl
}
