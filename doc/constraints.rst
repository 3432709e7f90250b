Tile constraints
================

The tile's ports are timed against the mean clock arrival at its registers,
so that one set of budgets serves all sixteen copies, whatever the top's tree
adds in front of each. Every budget comes from the link hop, which is a bare
path from the link register of one tile, across a channel of 8 to 10 um, into
the link register of the next. The constraints are in
``constraints/musca_tile.sdc``, in ps and fF. The same file serves the
``func`` and ``shift`` modes and the layout flow, chosen by the Tcl or
environment variable ``sdc_mode`` (``SDC_MODE``).

Setup on the link hop
---------------------

At SS the hop costs about 450 ps of the 904.2 ps period:

==============================================  ======
item                                            ps
==============================================  ======
clock to output of the launching link register  120
wire across the channel                         20
hold guard buffers in the capturing tile        190
setup of the capturing register                 36
5% OCV on the unshared clock paths              55
setup uncertainty                               27
total                                           448
==============================================  ======

Each tile owns its half of the hop. The maximum input delay on ``link_in`` is
what lies outside the capturing tile (120 + 20 + 55 = 195 ps, rounded to
200 ps), which leaves 677 ps inside it for the guard buffers and setup. The
maximum output delay on ``link_out`` reserves what lies beyond the launching
tile (20 + 190 + 36 + 55 = 301 ps, rounded to 310 ps), which leaves 567 ps for
the clock to output and the output buffer. The uncertainty is set on the clock
and is not counted again in either budget.

Hold on the link hop
--------------------

At FF the two tiles share the top's tree only up to the branch between them.
The guard is built once, by the capturing tile's own hold repair, from a
minimum input delay of -100 ps on ``link_in``:

=================================================================  ======
item                                                               ps
=================================================================  ======
5% OCV on up to 300 ps of unshared latency, on each side           30
hold uncertainty                                                   8
mismatch between the clock pins of two tiles                       20
launching register ahead of its tile's mean arrival (port limit)   30
scan hop, launched and captured on chain ends, not link registers  12
total                                                              100
=================================================================  ======

A minimum input delay of -100 ps means that data may arrive 100 ps before the
capturing tile's mean clock arrival, so hold repair inside the tile adds about
100 ps at FF, which is the 190 ps of guard buffers at SS in the setup table.
``link_out`` has a minimum output delay of 0, because the next tile carries the
guard.

Hold on the reset hop
---------------------

``rst_n`` comes from the last register of the top's reset pipeline
(``tile_rst_n[2]``), one register for all sixteen tiles, placed in the
middle of the channel between the two rows. The top's tree clocks it like the
top's other registers, near the tiles' mean flop arrival, so it launches
like a link register. Its hold budget at FF is therefore the link's, less
what the reset hop always has in front of the capturing tile:

=================================================================  ======
item                                                               ps
=================================================================  ======
5% OCV on up to 300 ps of unshared latency, on each side           30
hold uncertainty                                                   8
mismatch between the clock pins of two tiles                       20
reset register ahead of a tile's mean arrival (port limit)         30
clock to output of the reset register (SDFHx1, QN) at FF           -30
wire and buffers from the reset register to the nearest tile       0
total                                                              58
=================================================================  ======

So the minimum input delay on ``rst_n`` is -60 ps. The wire to the nearest
tile is taken as zero, because the reset register may be placed beside any
tile. In flat timing of the routed top (FF, function mode, build of commit
b302132) the reset register is clocked 9.1 ps ahead of the latest tile's
mean arrival, its clock to output is 34.0 ps and the shortest distribution to
a tile pin is 19.9 ps, so the earliest reset arrives 45.8 ps after the mean
arrival of tile 12, 105.8 ps later than the budget assumes. The budget used
to be the link's -100 ps. The 40 ps of hold guard that this removed were the
tile's worst setup path at SS (+11.7 ps on ``rst_n``), and the tile's worst
path is now inside the lanes.

Other ports
-----------

``rst_n`` gets 450 ps as its maximum input delay, so the top has half the
period to bring the reset across the array. ``scan_in`` and ``scan_out`` have the link's
budgets in every mode, because a chain hop between tiles has the link's hold
hazard in ``shift`` and its setup is easy at 10 ns. ``scan_en`` is held at 0 in
``func`` and at 1 in ``shift``. In the layout flow it is left free, with a
maximum input delay of 450 ps, so that its buffer tree is built and the shift
paths get hold repair.

===========  ==========  ==========  ===========================
port         min (ps)    max (ps)    mode
===========  ==========  ==========  ===========================
link_in      -100        200         all
link_out     0           310         all
rst_n        -60         450         all
scan_in      -100        200         all
scan_out     0           310         all
scan_en      0           450         layout (held in func, shift)
===========  ==========  ==========  ===========================

Reading the file in the layout flow
-----------------------------------

Before the clock tree the budgets count from the ideal clock. Once the tree
is built, the flow sets ``clock_tree_built`` and reads the file again, so that
every budget counts from the mean arrival at the registers. The reference
register for that mean is picked from the arrivals that the timer sees when
the file is read, so the flow reads the file again whenever the parasitics
change (placement estimate, global routes, hand-off extraction).

Clocks, loads and limits
------------------------

``clk`` runs at 904.2 ps in ``func`` and the layout flow, and at 10,000 ps in
``shift``, with 27 ps of setup and 8 ps of hold uncertainty in both. Cells and
nets are derated by 5% early and late. Every output has a 5 fF load and every
input a BUFx4_ASAP7_75t_L driver, and the maximum transition is 200 ps. The
tile's timing views must be written without the driver, because the view
writer would add the clock driver's delay to every arc. Setting the variable
``no_port_drivers`` (or ``SDC_NO_PORT_DRIVERS``) before reading the file leaves
it out.
