musca_top: closure at six lanes
===============================

The top was rebuilt on the six-lane tile in the 3.10:1 outline of
``musca_top_aspect.rst``. The runs below took the classes that the five-lane
sign-off had left open, one at a time, and judged each at the stage where it
shows. Figures marked "partial" come from sign-off's parasitics, slack, clocks
and electrical groups on that build; the final figures are in the whole run.

Port register skew
------------------

At five lanes sign-off measured 50.5 ps against 45.2 ps: twelve slot
registers of the estimate ingress, behind their own clock gate, arrived late.
The first six-lane build, with no change to the tree script, still had one
such register at +50.4 ps::

   fail port_skew/func/SS/clk: 0.050417 ns (at most 0.04521),
   u_ingress.slot_open[3]$_SDFF_PP0_/CLK at 0.3551, mean 0.3047

The clock tree stage now measures the 517 registers of ``clk`` on port paths
by branch and moves a late branch up one level (floorplan document,
section Clock plan). A first version moved single leaf buffers whenever they were 25 ps
late, and overshot: the moved leaves came out 40 ps early and the rest of
their gated branch 50 ps late (-49.5 to +53.2 ps by the stage's estimate).
Moving whole branches, and only past 35 ps, has left every build since
within the limit.

=========================================  ==============  ==============
figure at SS                               five lanes      six lanes
=========================================  ==============  ==============
spread of port registers, tree stage       not measured    -8.3 to +13.8
sign-off port skew, func, SS               50.5 ps         15.0 ps
sign-off port skew, func, FF               not recorded    7.1 ps
=========================================  ==============  ==============

Global route overflow
---------------------

The five-lane top ended global routing with 10 gcell edges one track over.
At six lanes the first routes were over at the pin edges of the estimate
stacks, at the height where the two SRAMs of a stack meet (x 27.4, 60.4 and
70.7 um, y 85 to 87 um)::

   violation type: Horizontal congestion
       comment: capacity:18 usage:22 congestion:4
       bbox = (60.4200, 85.5000) - (60.9900, 86.0700) on Layer -

The nets were the ingress's write data and the Gram unit's read data, which
cross the abutted first and second stacks between the two logic channels.
M2 to M4 are blocked over the SRAMs, so the 0.54 um gap between the banks was
their only way across. Widening the gap to 2.16 um and keeping logic out of
it took the overflow from 7 edges to 1. The last edge (capacity 2, usage 3)
sat over the second stack at its pin edge, under an M6 strap, where two write
nets of ``u_est_ram[4]`` climbed over the SRAM because the second channel was
full of vertical wiring. Holding back less of M3 (0.20, then 0.15) and of M2
(0.20) cleared it, and a 3.24 um gap gives the crossing some room to spare.
A lower reserve on M6 and M7, or more rounds of the router, did not help.

The route stage now stops before detailed routing if the router reports any
edge over capacity. It did so twice during these runs, and the router wrote
its report only when it found overflow, so a stale report from an earlier run
could also stop it; the stage now deletes the report before each route.

Turnaround hop
--------------

Two builds showed setup misses from ``u_turn`` into tile 8 at placement
(-110.4 ps). The turnaround's cells were held in their slots through global
placement and then legalized with the rest, and repair buffers in the full
turn strip pushed some flops 65 um west into the channel between tiles 6 and
7. The slots are now on the site and row grid in each row's orientation, and
the cells stay fixed. After that, flat timing still gave the hop into tile 8
only 12.9 ps at SS, because the turnaround's gated branch arrived about 50 ps
after the flops of tiles 7 and 8. Balancing that branch to the tiles' flops
moved its gate up two levels.

=========================================  ==============  ==============
flat timing, SS, hand-off parasitics       before          after
=========================================  ==============  ==============
turnaround setup (into tile 8)             12.9 ps         39.4 ps
turnaround hold at FF (out of tile 7)      40.3 ps         35.2 ps
link hops, setup                           35.0 ps         36.7 ps
skew across the hierarchy                  72.8 ps         66.4 ps
sign-off setup, partial                    +7.5 ps         +34.8 ps
=========================================  ==============  ==============

Port buffers
------------

One build failed sign-off's electrical check with ``est_valid`` on an AND gate
and no buffer. Timing repair had merged the port buffer into the gate behind
it. The port buffers are now kept as placed.

Views against flat timing
-------------------------

The comparison of the top timed on the tile's views against flat timing now
agrees within 5.6 ps on every functional path, but the scan hops in shift
still differ, by 36.7 to 43.7 ps with sign-off's extraction of the final
build (33.7 to 38.6 ps with the flow's own parasitics a build earlier). The
offset is nearly the same at every tile, so it is not the slew of the top's
long wires, and a view written with the shift constraints came out identical
to the one written with ``scan_en`` free, so it is not the mode of the view
either. The two sessions' reports of the same hop (``scan_in[2]`` into tile
2, SS) show the cause:

.. code-block:: text

   flat    5000.0 5373.0 v input external delay   (reference u_tile[9] flop, 373.0 ps)
           ...                                    slack 4163.8
   views   5000.0 5413.6 v input external delay   (reference u_collector flop, 413.6 ps)
           ...                                    slack 4120.1

These hops start at the top's ``scan_in`` ports, whose budgets count from the
mean clock arrival at the registers the timer sees. Flat timing sees the
tiles' 43,504 flops as well and picks a reference 40.6 ps earlier than the
views session, which sees only the top's registers, so the same path starts
40.6 ps apart before any view is involved.

The comparison now puts paths that start at a port in rows of their own and
compares slack plus the port's external arrival (setup) and slack minus it
(hold), from which each session's reference drops out. The flat check still
judges the true slacks. On the same build:

=========================================  ==============  ==============
largest difference, views against flat     before          after
=========================================  ==============  ==============
scan hops from the ports, setup, SS        43.7 ps         3.2 ps
scan hops, hold, SS                        13.8 ps         13.0 ps
any path, any mode and corner              43.7 ps         13.0 ps
=========================================  ==============  ==============

The check was seen to fail with one scan port row of the views table moved
by 25 ps (28.2 ps, one fault).

Static IR drop
--------------

Each tile now draws 10.83 mW in its own run (9.8 mW at five lanes), and the
top's whole run measures 1.19% against 1.2% on VDD (1.17% on VSS). The worst
points are the sixteen nodes where the analysis takes each tile's current,
at the tile's centre, and the worst is tile 4 in row A. The top's own cells
see at most 0.73%, and the cells around the tiles about 0.2%. So most of the
drop lies between a tile's centre and the top's M6 straps that cross its M5
straps, which is the tile's own frozen grid. Two changes to the top's M6 were
tried on a copy of the build, with the tiles at their 10.83 mW:

==================================  ==========  =================================
M6 straps                           VDD drop    global route
==================================  ==========  =================================
0.576 um at 5.4 um (the build)      1.19%       no overflow
0.864 um at 5.4 um                  1.13%       no overflow, setup +35.6 ps (flow)
0.576 um at 2.7 um                  not run     13 gcell edges over capacity
==================================  ==========  =================================

The wider strap gains 0.06 points for a sixth more of M6 over the column's
logic, and the denser one does not route, so the build keeps its grid. The
margin of 0.01 points is thin. A larger one has to come from the tile's
grid (more or wider M5 straps), which is frozen with the
signed-off tile.
