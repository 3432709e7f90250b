# musca_tile, low-power build of release 1.3 (904.2 ps): what differs from release 1.1's settings

# Synthesis turns every load enable shared by at least this many register bits into an integrated
# clock gate (read by the Makefile). The flow ties each gate's test enable to scan_en (scan.tcl), and
# the tree is built through the gates. A gate draws about 1.4 uW at the tile's workload, and each
# gated bit saved 0.88 uW on average (runs/musca_lp.rst), so four bits pay for a gate more than twice.
set clock_gate_min_bits 4
# Up to 32 bits behind one gate: left to the gate's drive, synthesis split banks at six bits (241
# gates); 66 gates of up to 32 bits, each with a small tree behind it, drew 0.34 mW less on the tile's
# workload and 1.5 mW less for the sixteen tiles in the top's workload, both placed at 0.75
# (runs/musca_lp.rst).
set clock_gate_max_bits 32

# Outline. In release 1.1's outline (core 59.076 x 88.56 um) the levers took the routed utilization
# to 54.0%, under the band of 55% to 61%, so the tile takes a new outline at 58% and 1.5:1: the
# routed cell area of about 2,830 um2 in a core of 57.402 x 86.13 um (1,063 sites, 319 rows). The
# die of 59.562 x 88.29 um keeps the link pins five M4 tracks apart on both edges, on matched tracks.
set core_size {57.402 86.13}

# Clock tree: larger leaf groups (up to 64 registers within 100 um), a skew limit of 60 ps of the 80 ps
# cap, and no BUFx12f, so that the builder drives the groups with smaller buffers and one level less.
set clock_max_skew 60
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_tree_args {-sink_clustering_size 64 -sink_clustering_max_diameter 100}

# Placement at a density of 0.75 (release 1.1: 0.62) keeps the lanes' wires short: 0.07 to 0.15 mW
# less on the tile's workload and 1.7 to 3.7 mW less for the sixteen tiles in the top's workload
# (runs/musca_lp.rst), at a routed utilization of about 56.5%.
set place_density 0.75

# Sizing and threshold recovery after the tree: the slack beyond the margins goes to smaller cells
# and slower flavours.
set recover_power_pct 100
