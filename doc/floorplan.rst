Floorplan of musca_top
======================

The top is a tile array of two rows of eight ``musca_tile`` macros, with a
control column on its west side that holds the eight SRAMs and the top's own
logic, and a north band above the array. The link enters tile 0 at the west
end of the north row (row A), runs east through tiles 0 to 7, turns down at
the east end through the turnaround register ``u_turn`` into tile 8, runs west
through row B and leaves tile 15 beside the column again, so the head and
tail registers sit next to each other. The scripts in ``flow/musca_top`` take
every size from the LEF views, so a new tile outline moves the numbers but
not the plan. The figures below are for the six-lane tile, 61.236 x 90.72 um.

Sizes
-----

Every tile pin must land on a routing track of the top, so the tile pitch is
rounded up to a whole number of M4 and M5 tracks (0.048 um). With an 8 um
channel, the pitch is 61.236 + 8 = 69.236 um, rounded up to 69.264 um. Row A
stands in R0 and row B in R180. Rotating a tile by 180 degrees moves each pin
to ``origin + size - offset``, so the macro script moves each tile by less
than one track until ``link_in[0]`` and ``clk`` are on track. It then checks
that every one of the 351 bits leaves one tile and enters the next on the same
M4 track, and stops if a bit does not.

===========================  =================  ==========================================
item                         size (um)          derivation
===========================  =================  ==========================================
tile                         61.236 x 90.72     the tile's LEF view
channel between tiles        8.028 to 8.040     8 um rounded up to the track grid
tile array                   546.084 x 189.44   7 x 69.264 + 61.236, 2 x 90.72 + 8
SRAM column                  86.88              4 x 16.72 + 2 x 10 (two logic channels)
link strip                   10.0               head and tail registers, west of tiles 0 and 15
control column               96.88              SRAM column and link strip
turn strip                   12.0               ``u_turn`` and the 351 link wires turning down
north band                   20.52              port logic, port buffers and the clock root
core                         654.966 x 210.06   rounded to the site (0.054) and row (0.27)
die                          657.126 x 212.22   core plus 1.08 on each side
===========================  =================  ==========================================

The die is 657.126 x 212.22 um (139,455 um2), 3.10:1, and the tile is
61.236 x 90.72 um (5,555 um2). Both outlines are frozen with the six-lane RTL
and held as goals on the die area in ``signoff/``. The tile's core comes from
its synthesized cell area of 2,434.2 um2, times 1.2 for scan, hold guards,
the tree and repair, times the correction of 1.04 from the first placement,
over 58%: 5,237.7 um2. At 1.5:1 that is 59.076 um wide (1,094 sites) and
88.56 um tall (328 rows), and the die adds 1.08 um on each side. The top's
outline follows from the tile as the table shows.

The chip floorplan gives the block a slot of about 3:1, read as 2.85 to 3.15.
The width is fixed by the array, the column and the turn strip. The column
cannot narrow: the seven tall SRAMs (84 um) fit only two to a stack in a core
of about 200 um, so they need four stacks, and each pin edge needs a logic
channel. Without the band the die would be 657.1 x 196.0 um, 3.35:1. The
band makes up the height. It holds the logic near the north ports (register
block, formatter and port buffers), which would otherwise pack into the two
channels between the stacks, and it shortened the placed wire by 12%
(``runs/musca_top_aspect.rst``). The 351 turning wires need 8.4 um on two
vertical layers (176 x 0.048 um on M5 and 175 x 0.036 um on M3). At 10 um the
global router ran over its adjusted capacity just above the turnaround
register, so the turn strip is 12 um wide.

The turnaround register
-----------------------

Row B is rotated, so bit ``i`` of tile 7's ``link_out`` and bit ``i`` of tile
8's ``link_in`` both face east, the first at height ``y0 + o`` in row A and the
second at ``y1 - o`` in row B, where ``o`` is the pin's offset in the tile. The
midpoint of the two is the middle channel for every bit. The placement script
therefore packs the 351 flops of ``u_turn``, each with the inverter behind its
``QN``, into the turn strip around the height of the middle channel, six to a
row. The bits whose pins lie furthest from the channel get the rows nearest
it, so the longest turn (about 190 um, from the top of tile 7 to the bottom of
tile 8) is cut into two halves of about 95 um. The slots lie on the site and
row grid in each row's orientation, 30 sites wide, and the cells stay fixed
from then on. When they were legalized with the rest, the repair buffers that
placement puts in the full strip pushed some of them into the channel between
tiles 6 and 7, 65 um from their pins. The cells take 60 rows (16 um) around
the channel, and the longest pin-to-pin distance of the placed top is
100.5 um.

The SRAM column
---------------

The fakeram macros are 16.72 um wide, with every signal pin on the west edge on
M4. From the west, the column holds:

==========================  ==============  =====  =======================================
position                    instances       turn   pins face
==========================  ==============  =====  =======================================
x = 1.08, north             u_result_ram    MY     first logic channel
x = 1.08, below it          u_curve_ram     MY     first logic channel
x = 27.8, south and north   u_est_ram 0, 3  R0     first logic channel
x = 44.52, south and north  u_est_ram 1, 4  MY     second logic channel
x = 71.24, south and north  u_est_ram 2, 5  R0     second logic channel
==========================  ==============  =====  =======================================

The estimate stacks are two SRAMs high (168.5 um), so bank 0 (``u_est_ram`` 0
to 2) is the lower row and bank 1 (3 to 5) the upper one, and each bank is read
whole at one address. The two SRAMs of a stack stand 3.24 um apart, and the
gap is kept free of logic by a soft keep-out. It is the only way on M2 to M4
across the stacks, which the write data from the ingress and the read data to
the Gram unit take between the two logic channels. At 0.54 um the global
router ran one to four tracks over there, at the stacks' pin edges. The result
and curve stores, one above the other with the same gap, sit in the north-west
under the register and report pins, and leave the west edge below them free
for the estimate pins and the ingress. Above the estimate stacks, the north
band gives the column about 40 um of rows.

Rows stop 1.08 um beside and 0.54 um above and below every macro, which keeps
the pins of the SRAMs and tiles reachable, and every remaining row piece ends
in a tap cell. A soft keep-out covers the array and the turn strip up to the
top of row A, and leaves the north band open. Without
it, the global placer spread the column's logic over the tile channels and the
turn strip, and paths inside the Gram unit crossed 500 um. The legalizer may
still put repeaters and the clock tree's buffers there.

Pins
----

===========================================  ======  =====================================
ports                                        edge    place
===========================================  ======  =====================================
est_*                                        west    below the curve store, M4
rst_n                                        north   north-west corner, M5
rpt_*, cfg_*, clk_cfg, rst_cfg_n,            north   over the column's logic channels, M5
scan_in, scan_out
clk, scan_en                                 north   above the middle of the array, M5
===========================================  ======  =====================================

``scan_en`` enters next to ``clk`` because it goes to all sixteen tiles, whose
scan pins face the middle channel.

Scan
----

The top's flops are swapped for scan flops after the floorplan and stitched
into 17 chains after a first global placement. Chain ``k`` (0 to 15) starts
at ``scan_in[k]`` with tile ``k``'s two chains, whose ``scan_in`` stays on the
port as in the RTL, then runs through a sixteenth of the column's ``clk``
flops in a serpentine, and ends on the four ``clk`` flops nearest
``scan_out[k]``, so that the output port sees only the top's own flops and
meets its functional budget. The input port meets the tile's ``scan_in``
budgets, and the path into the tile is cut in ``func`` (below). The 351 flops
of ``u_turn`` are split between chains 7 and 8, right after their tiles,
whose scan pins lie beside the turn strip. Chain 16 holds the 37 ``clk_cfg``
flops and ends on the one nearest ``scan_out[16]`` that is no synchronizer
stage. The placed top has 276 to 290 of its own flops on chains 0 to 15, and
465 and 466 on chains 7 and 8, behind 2,719 flops in each tile.

The tile's timing view keeps its setup check on ``scan_in`` whatever
``scan_en`` is, so without an exception the hop from the column into a far
tile (up to 530 um) would be timed at the functional clock and miss by about
120 ps. In ``func`` that path is never captured: ``scan_en`` is 0, and inside
the tile ``scan_in`` reaches only the SI pins of scan flops, whose SE pins
follow ``scan_en``. The top's SDC therefore cuts the paths into the tiles'
``scan_in`` pins in ``func``, and ``flow/checks/scan_in_proof.py`` proves the
two conditions on the tile's final netlist (``make scan-in-proof``). ``shift``
keeps the setup and hold checks of these hops, and the layout mode keeps
their hold check, so that hold repair still covers them.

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
M6     0.576     5.4          over everything, joined to the tiles' M5 straps
M7     0.544     5.4          over everything, supply pins
=====  ========  ===========  =========================================================

The M6 to M7 vias are spread to a 78 nm pitch, because the default array
breaks the kit's V6 spacing rule. The top may drop 1.5% of the supply (the tile
0.5%), with every SRAM taken at 3 mW.

Clock plan
----------

``clk`` enters on the north edge above the middle of the array, between tiles
3 and 4, and feeds two trees. The tiles get a hand-built H-tree. A buffer under
the port drives the trunk down the channel between tiles 3 and 4 to a root
buffer in the middle of the middle channel, which splits twice along the
channel (at 133.4 and then 66.7 um either side). Each of the four leaves lies
between two tile columns and drives the clock pins of the four tiles there
(tiles k and k + 1 above, 15 - k and 14 - k below), so all sixteen pins see
the same wire and buffer count. A third split under every column would add a
buffer stage and put the tile pins past the limit.

The column's registers and ``u_turn`` get the tree builder's tree from the same
port, with the clock gates balanced against the free branches. The tiles are
off its net, so it does not rebuild the H-tree. The top's registers must be
balanced to the tiles' flops, not to their clock pins, because the head and
tail registers and ``u_turn`` talk straight to tiles. The builder's tree for
about 4,900 registers is 13 levels deep and arrives at about 450 ps, while a
tile's flops sit about 170 ps behind its clock pin. The buffer under the port
is therefore a weak one (BUFx4f), which puts the tile pins at about 230 ps by
the flow's estimate, so that the tiles' flops arrive closer to the registers.
Without it, the first tree had its tile pins at 211 ps, and flat timing
measured 103.7 ps between the earliest tile flop and the latest register. The
builder's own root buffer is moved under the port once the tree is built,
because the builder places it wherever its sinks pull it, up to 100 um away,
and the port's wire to it slowed the tiles' trunk by up to 25 ps.

The SRAM clock pins are taken off the net before the tree is built, because
the builder would put them on a macro tree of their own. Each SRAM then gets a
BUFx12f beside the nearest leaf buffer of the ungated register tree, driven
from the same net. An SRAM up to 55 um from its leaf still got its clock 50 to
80 ps after the registers, because its buffer drives that wire into a 25 fF
pin, so the script measures each SRAM's arrival against the registers' mean
and moves its buffer up the tree one level at a time (at most three) while it
is more than 15 ps late. A level is worth about 40 ps, so the SRAMs end 35 ps
before to 19 ps after the registers' mean. ``clk_cfg`` clocks only the
register port's own side in the north-west and gets an ordinary tree.

Sign-off holds the registers on port paths to within 5% of the period (45.2
ps) of their mean arrival. Most of the 485 such registers of ``clk`` are the
estimate ingress's four slots of 96, each behind a clock gate of its own, and
the builder balances a gated branch against the free ones only coarsely. At
five lanes one slot's branch arrived 50.5 ps after the mean. The tree stage
therefore measures the port registers by branch (the gate above them, else
their leaf buffer) and moves a branch up the tree one level while its
registers arrive on average more than 35 ps after the mean, at most twice. A
level is worth about 40 ps, so a smaller limit would overshoot.

The turnaround register talks only to tiles 7 and 8, so its branch is
balanced to their flops, that is to their clock pins plus the tile's own
insertion of 166 ps, and not to the column's registers. Its gate moves up the
tree a level at a time, at most twice, while its flops arrive more than 15 ps
after the tiles' flops. Before this step its flops came about 50 ps after
them, which left the hop into tile 8 with 12.9 ps of setup in flat timing.

The last stage of the tile reset pipeline is placed in the middle of the
middle channel, so that its reset reaches every tile within the tile's 450 ps
input budget.

The figures below are from the clock tree stage at SS, with wires estimated
from placement and 5% early and late derates. They rest on the tile's
abstract views, so they are estimates. The flow's own spread takes the tile's
internal insertion from its Liberty view (135 to 184 ps), which is wider than
the tile's real tree (163 to 176 ps behind the pin in flat timing), so flat
timing is the figure that counts.

================================================  =========  ===============
figure at SS, clock tree stage                    limit      placed top
================================================  =========  ===============
insertion from ``clk`` to any tile clock pin      245 ps     241.2 to 242.9
top's registers, late                                        431.7 to 467.7
SRAM clock pins, late                                        431.4 to 466.4
spread, late arrivals, tile insertion by Liberty  100 ps     86.0
================================================  =========  ===============

Flat timing of the routed top, with both levels extracted by sign-off, is the
measurement (``make check-flat-timing``, build of commit 913721f):

================================================  =========  ===============
figure at SS, flat timing                         limit      routed top
================================================  =========  ===============
insertion from ``clk`` to any tile clock pin      245 ps     199.2
insertion from ``clk`` to any flop in a tile      595 ps     376.9
spread over tile flops and the top's registers    100 ps     66.2
================================================  =========  ===============

The compact outline of release 1.5
----------------------------------

Releases 1.3 and 1.4 put the low-power tile (59.562 x 88.29 um) into release
1.1's outline, so that the chip floorplan saw no change. The array then packs
from the control column and leaves a strip 13.392 um wide free at the east
end and 4.86 um free in the north band. Release 1.5 (``musca_top_compact``)
derives its outline from the low-power tile by the rules of the table above,
for a smaller slot:

===========================  =================  ==========================================
item                         size (um)          derivation
===========================  =================  ==========================================
tile                         59.562 x 88.29     the low-power tile's LEF view
tile pitch                   67.584             59.562 + 8, rounded up to the track grid
tile array                   532.650 x 184.58   7 x 67.584 + 59.562, 2 x 88.29 + 8
control column               96.88              as before
turn strip                   12.0               as before
north band                   20.52              as before
core                         641.574 x 205.20   11,881 sites and 760 rows
die                          643.734 x 207.36   core plus 1.08 on each side
===========================  =================  ==========================================

The die is 133,485 um2 at 3.10:1, 5,971 um2 (4.3%) less than release 1.4's
657.126 x 212.22 um. The SRAM stacks, the tiles and the channels keep release
1.3's places, since the column and the array pack from the south-west corner.
The result and curve stores hang from the core's top edge, so they drop
with it after the snap of their pins to the M4 tracks: the result store by
4.848 um and the curve store by 4.896 um (102 M4 tracks), to a bottom edge at
76.992 um.

The pins are release 1.3's, which are release 1.1's, with three moves. The
estimate stream on the west edge lies under the curve store and moves down
with it by the same 102 tracks. The north pins keep their layer and x on the
new north edge. ``clk`` and ``scan_en`` go above the middle of the shorter
array by the rule of the pin script (``clk`` from 371.004 to 364.332 um,
``scan_en`` 20 tracks east of it), so that the tiles' H-tree stays balanced.
The supply straps on M7 keep their pitch and first stripe and stop at the new
core's east edge, 119 of each net in place of 122. ``make check-compact-pins``
holds each of these rules against the built abstract.

The column's logic is release 1.3's in a core 4.86 um shorter. At the
released target density of 0.75 the placer filled the channel between the
second and third estimate stacks, which carries the write data to both banks,
the read data to the Gram unit and the pins of four SRAMs, and global routing
ran one to five M3 tracks over there (release 1.3 routed clean at 114% of what
detailed routing can fill on the same spot). The derivative places at a
target density of 0.70 and holds back 10% of M3, as of M5 to M7, in place of
15%. Neither alone cleared the channel (``runs/musca_top_compact.rst``).

Each SRAM's clock gate is part of the netlist from synthesis, and the tree
stage gives it the role that the SRAM's BUFx12f has in releases 1.0 to 1.3:
its clock pin comes off the net before the builder runs, it is sized to
ICGx8DC, placed beside the leaf buffer nearest the macro, driven from that
leaf's input net and moved up the tree by the same rule, and it drives the
macro's pin with no cell between. Placement times with ideal clocks, so each
gate's clock pin is given a latency of -40 ps there, about one leaf buffer,
and the macros keep theirs at zero.
