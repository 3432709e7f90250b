# musca_tile flow settings, by stage

# design
set top_module musca_tile

# floorplan
set core_utilization 0.58
set core_area_factor 1.2
# The first placement measured 56.9% and a trial hold repair at FF added 2.1 points, so the core grows by 4%.
set core_area_correction 1.04
set core_aspect 1.5
set core_margin_x 1.08
set core_margin_y 1.08
set place_site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# keep-outs
# Cells may fill only half of the bands along the link edges, so that 351 pins a side can reach the rows.
set link_band_width 3.0
set link_band_density 50

# pins
set link_layer M4
set link_pitch 0.048
set link_offset 0.012
set link_edge_margin 2.0
set link_pin_size {0.2 0.024}
set south_layer M5
set south_pitch 0.048
set south_offset 0.012
set south_pin_size {0.024 0.2}
set south_pin_spacing 4
set south_pins {clk rst_n scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1]}

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 2.7

# scan
set scan_chains 2
set scan_twins {DFFHQN SDFH DFFLQN SDFL}

# placement
set place_density 0.62
set min_routing_layer M2
set max_routing_layer M5
set utilization_window {0.44 0.62}
# The routed tile is held to 58% within two points.
set routed_utilization_window {0.56 0.60}

# timing corners of each stage; every other stage runs at SS alone
set stage_corners {cts {ss ff} route {ss ff} final {ss ff} eco {ss ff}}

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
set insertion_limit 350
set skew_limit 80

# timing repair
set setup_margin 20
set hold_margin 15
# The platform bars every *xp* cell, the delay cells among them; hold repair gets the RVT ones back.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set slvt_limit 0.32

# routing
# Global routing keeps a quarter of M2 and M3 free for pin access. M4 and M5 carry the long wires, and the
# 351 link wires enter the tile on M4, where a quarter left the west edge one track short.
set route_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.10}
# Each threshold flavour has its own implant, so every flavour needs its own fillers.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# ECO on the routed tile
set eco_hold_margin 8
set eco_setup_margin 5
# delay of each delay cell at FF on a short routed net (ps), and the ratio of SS to FF delay
set eco_delay_cells {HB1xp67_ASAP7_75t_R 11 HB2xp67_ASAP7_75t_R 19 HB3xp67_ASAP7_75t_R 26 HB4xp67_ASAP7_75t_R 33}
set eco_slow_factor 2.8

# a grade's own settings, after release 1.1's
if {[info exists ::env(MUSCA_GRADE)] && $::env(MUSCA_GRADE) ne ""} {
    source [file dirname [info script]]/settings_$::env(MUSCA_GRADE).tcl
}
