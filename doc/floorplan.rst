Floorplan of musca_top
======================

The top is a tile array of two rows of eight ``musca_tile`` macros, with a
control column on its west side that holds the eight SRAMs and the top's own
logic. The link enters tile 0 at the west end of the north row (row A), runs
east through tiles 0 to 7, turns down at the east end into tile 8, runs west
through row B and leaves tile 15 beside the column again, so the head and tail
registers sit next to each other. The figures below are for the tile's planned
outline of 69.12 x 103.68 um. The scripts in ``flow/musca_top`` take every size
from the LEF views, so a new tile outline moves the numbers but not the plan.

Sizes
-----

Every tile pin must land on a routing track of the top, so the tile pitch is
rounded up to a whole number of M4 and M5 tracks (0.048 um). With an 8 um
channel, the pitch is 69.12 + 8 = 77.12 um, rounded up to 77.136 um. Row A
stands in R0 and row B in R180. Rotating a tile by 180 degrees moves each pin to
``origin + size - offset``, so the two rows sit 24 nm apart in x. The placement
script moves each tile by less than one track until ``link_in[0]`` and ``clk``
are on track. It then checks that every one of the 351 bits leaves one tile and
enters the next on the same M4 track, and stops if a bit does not.

===========================  =============  ==========================================
item                         size (um)      derivation
===========================  =============  ==========================================
tile                         69.12 x 103.68  planned outline (1.5:1, 58% utilization)
channel between tiles        8.016          8 um rounded up to the track grid
middle channel               8.04           8 um, row A's origin on an M4 track
tile array                   609.07 x 215.4  8 x 69.12 + 7 x 8.016, 2 x 103.68 + 8.04
SRAM column                  86.88          4 x 16.72 + 2 x 10 (two logic channels)
link strip                   10.0           head and tail registers, west of tiles 0 and 15
control column               96.88          SRAM column and link strip
turn strip                   10.0           351 link wires turning down on M3 and M5
north strip                  4.32           port buffers and the clock root
core                         715.99 x 219.78 rounded to the site (0.054) and row (0.27)
die                          718.15 x 221.94 core plus 1.08 on each side
===========================  =============  ==========================================

The die is 3.24:1. The plan's 705 x 225 um (3.1:1) left out the two 10 um
strips at the ends of the link. The turn strip is the narrowest that carries
the 351 turning wires on two vertical layers (176 x 0.048 um on M5 and 175 x
0.036 um on M3, 8.4 um at most) and still gets rows and taps for a few
repeaters.

The SRAM column
---------------

The fakeram macros are 16.72 um wide, with every signal pin on the west edge on
M4. From the west, the column holds:

==========================  ===========  =====  =======================================
position                    instances    turn   pins face
==========================  ===========  =====  =======================================
x = 1.08, north             u_result_ram  MY     first logic channel
x = 1.08, below it          u_curve_ram   MY     first logic channel
x = 27.8, south and north   u_est_ram 0, 3  R0   first logic channel
x = 44.52, south and north  u_est_ram 1, 4  MY   second logic channel
x = 71.24, south and north  u_est_ram 2, 5  R0   second logic channel
==========================  ===========  =====  =======================================

The estimate stacks are two SRAMs high (168 um), so bank 0 (``u_est_ram`` 0 to
2) is the lower row and bank 1 (3 to 5) the upper one, and each bank is read
whole at one address. The result and curve stores sit in the north-west under
the register and report pins, and leave the west edge below y = 94 um free for
the estimate pins and the ingress. The band of about 50 um above the estimate
stacks holds the Gram unit, sequencer, selector, register block and formatter.
place_macro moves each SRAM by at most one M4 track to put its pins on track,
so the stores at the top of the core start one track lower.

Rows stop 1.08 um beside and 0.54 um above and below every macro, which keeps
the pins of the SRAMs and tiles reachable, and every remaining row piece ends
in a tap cell.

Pins
----

===========================================  ======  =====================================
ports                                        edge    place
===========================================  ======  =====================================
est_valid, est_data, est_last                west    below the curve store, M4
est_ready                                    west    top of the estimate group
rst_n                                        north   north-west corner, M5
rpt_*, cfg_*, clk_cfg, rst_cfg_n, scan_*     north   over the column's logic channels, M5
clk                                          north   above the middle of the array, M5
===========================================  ======  =====================================

``est_ready`` and ``rpt_valid`` are gated by the raw ``rst_n``. That path runs
from port to port and has only 15% of the period left after the 40% and 45%
budgets, so ``rst_n`` and ``est_ready`` are placed at the two ends of the
shortest route round the result store.

Power grid
----------

The tiles' supply pins are M5 straps. The top's grid runs M6 across them and
M7 above, and M7 carries the top's supply pins. Standard cells get M1 and M2
rails and M5 straps in the logic areas, and the SRAMs get M5 straps across
their M4 rails.

=====  ========  ===========  =========================================================
layer  width     pitch        use
=====  ========  ===========  =========================================================
M1/M2  0.018     0.54 (rows)  cell rails
M5     0.12      5.4          logic areas, joined to M2 and M6
M5     0.12      2.7          over each SRAM, joined to its M4 rails and to M6
M6     0.288     5.4          over everything, joined to the tiles' M5 straps
M7     0.544     10.8         over everything, supply pins
=====  ========  ===========  =========================================================

The M6 to M7 vias are spread to a 78 nm pitch, because the default array
breaks the kit's V6 spacing rule. The top may drop 1.2% of the supply (the tile
0.8%), with every SRAM taken at 3 mW.

Clock plan
----------

``clk`` enters on the north edge above the middle of the array, between tiles
3 and 4. The trunk runs down the channel between them on M7 to the middle
channel, and from there an H-tree on M6 splits three times along the channel
(at 154.3, 77.1 and 38.6 um either side), so its eight leaves lie under the
centres of the eight tile columns. Each leaf drives the clock pins of the two
tiles that face each other across the middle channel (tile k above and tile
15 - k below), 8 um apart, so all sixteen pins see the same wire and buffer
count, about 380 um from the pin. A ninth branch of the same length runs west
along the middle channel into the control column, where the tree builder
spreads it over the top's own registers.

================================================  =========
figure at SS                                      limit
================================================  =========
insertion from ``clk`` to any tile clock pin      245 ps
insertion from ``clk`` to any flop in a tile      595 ps
skew across the hierarchy                         100 ps
================================================  =========

The top's registers must be balanced to the tiles' flops, not to their clock
pins, because the head and tail registers talk straight to tiles 0 and 15.
The column's branch therefore carries extra delay equal to the tile's own
insertion. The SRAM clock pins are taken off the net before the tree is built
and hung on the register tree afterwards, so the tree builder does not put
them on a macro tree of their own. ``clk_cfg`` clocks only the register port's
own side in the north-west and gets an ordinary tree.
