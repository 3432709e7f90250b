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
