# musca_top, low-power build of release 1.3 (904.2 ps): what differs from release 1.1's settings

# Every signal pin where release 1.1 has it: the pin placer would place them anew for a new netlist.
# Release 1.1's top abstract is byte for byte release 1.0's, committed in views/musca_top.
set pin_source_lef views/musca_top/musca_top.lef

# Release 1.1's port register skew came from a builder's buffer that the SRAM moves gave five more
# loads after it was sized; the tree script resizes such a buffer itself (as in the 1,228.8 MHz grade).
set tree_upsize_after_moves 1

# The low-power tile is smaller (a new outline at 58% utilization), while the top keeps release 1.1's
# outline: its core of 654.966 x 210.06 um inside 1.08 um margins, the die 657.126 x 212.22 um.
set held_core_size {654.966 210.06}

# The low-power tile's own insertion from its clock pin to its flops at SS (its clock tree report:
# mean 186.3 ps, release 1.1's tile 166 ps), against which the turnaround's branch is judged.
set tile_flop_insertion 186

# Every data input gets a port buffer, est_valid too, which the buffer command passes over.
set buffer_all_inputs 1
