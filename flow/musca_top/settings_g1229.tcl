# musca_top, 1,228.8 MHz grade (813.8 ps): what differs from release 1.1's settings

# Release 1.1's port register skew came from a builder's buffer that the SRAM moves gave five more
# loads after it was sized (34.2 ps by the tree script, 26.0 ps once the ECO resized it). The
# grade's tree script resizes such a buffer itself.
set tree_upsize_after_moves 1

# No skew on purpose in the register tree. At 813.8 ps the builder spent its skew limit on timing and
# built 16 levels, which put the top's registers 73 ps after the tiles' flops on average (turnaround
# flops 480 ps against 408 ps) and took 324 hold buffers into the turnaround strip, whose global route
# then overflowed. Without it the tree has 14 levels and a latency of 392 to 403 ps, as in release 1.1.
set clock_max_skew 0

# Every signal pin where release 1.1 has it: the pin placer would place them anew for the grade's
# netlist. Release 1.1's top abstract is byte for byte release 1.0's, committed in views/musca_top.
set pin_source_lef views/musca_top/musca_top.lef

# At a density of 0.75 the grade's column, with its repair and hold cells, ran one gcell edge a
# track over its capacity between the SRAM banks (x 61 to 64 um, y 88 to 100 um), and the builder's
# register tree came out at a mean of 458 ps against the tiles' flops at 408 ps. At 0.70 the global
# route has no overflow and the mean is 392 ps.
set place_density 0.70
# The turnaround's gate may move up to four levels (release 1.1: two), since the grade's register tree
# can be deeper than the tiles' branch.
set turn_clock_rounds 4
