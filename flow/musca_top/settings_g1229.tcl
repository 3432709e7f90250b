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
