# musca_tile, 1,228.8 MHz grade (813.8 ps): what differs from release 1.1's settings

# outline: release 1.1's core of 59.076 x 88.56 um inside 1.08 um margins, so that the die stays
# 61.236 x 90.72 um and every pin lands where release 1.1's did
set core_size {59.076 88.56}
