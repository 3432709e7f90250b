musca_top: outline at six lanes
===============================

The chip floorplan gives the block a slot of about 3:1, which we read as 2.85
to 3.15. The six-lane tile is 61.236 x 90.72 um, so two rows of eight with
8 um channels make an array of 546.1 x 189.4 um. The array alone is 2.88:1 at
its own height, and everything else the top holds either widens it or makes
it taller.

The eight SRAMs set the column. They are 16.72 um wide and 84 um tall (the
curve store 42 um), with every signal pin on the west edge. Only two fit one
above the other in a core under 200 um tall, so the seven tall ones need four
stacks, and each pin edge must face a logic channel, which makes the column
``4 x 16.72 + 2 x 10`` um plus the 10 um link strip for the head and tail
registers beside tiles 0 and 15. The requirements fix the tiles in two rows
of eight, and a channel may be at most 10 um, so no arrangement of the array
gives back width. Turning the SRAMs by 90 degrees would put their M4 pins on a
north or south edge against M4's direction and spread one bank's three SRAMs
over 250 um, which the Gram unit reads at one address every tone, so we did
not try it. The only free dimension is the height.

Attempt A keeps the plan of the five-lane top, with a 4.32 um strip above
row A for the port buffers and the clock root. Attempt B makes that strip a
north band of 20.52 um, which lets the column's logic spread above the SRAM
stacks and under the north ports, and brings the die to 3.10:1. Both were
judged at placement with the top's timing (SS, ideal clocks, the tile's SS
view), from the same tile and netlist.

===========================  ====================  ====================
figure                       A: plan as at 5 lanes  B: north band
===========================  ====================  ====================
die (um)                     657.126 x 196.02      657.126 x 212.22
die area (um2)               128,811               139,455
aspect                       3.35:1                3.10:1
placed wire length (HPWL)    385,266 um            338,831 um
utilization of the core      81.6%                 75.3%
setup WNS at placement       +43.7 ps              +56.5 ps
===========================  ====================  ====================

B costs 8.3% of die area and shortens the placed wire by 12%, because the
column's logic no longer packs into the two 10 um channels between the
stacks. B is kept. The later runs of B changed the column inside the same
outline (a gap of 3.24 um between the two SRAMs of a stack, kept free of
logic, and fixed slots for the turnaround register), and its routed results
are in ``musca_top_closure.rst``.
