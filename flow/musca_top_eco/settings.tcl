# musca_top_eco settings: the top's, and the functional ECO's own

source [file dirname [info script]]/../musca_top/settings.tcl

dict set stage_corners backoff {ss ff}

# Fillers are taken out only in this window around the new cells' first places, so that the rest of
# the top keeps its fill (um).
set eco_fill_window 5.0
# new registers are chained after the nearest flop of a clk chain that is no synchronizer stage
set eco_sync_pattern {*u_sync*stage*}

# The ingress control registers' leaves hang under this buffer, which also carries SRAM clock
# buffers that the tree step moved up after the builder had sized it. It made them 34 ps late
# against the port registers' mean; a BUFx12f brings that to about 26 ps, with no hold cost.
set eco_clock_resizes {clkbuf_10_0_0_clk BUFx12f_ASAP7_75t_L}

# The new registers' inputs keep this hold margin on the global routes. On one hop between two new
# scan flops (backoff[0] to lowered_valid) the stage read 25.2 ps where sign-off read -0.4 ps at FF,
# mostly in the flop's clock-to-output (57 ps here, 41 ps in sign-off) (ps).
set eco_repair_hold_margin 40
