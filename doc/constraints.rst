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

The 1,228.8 MHz grade
---------------------

The grade (``GRADE=g1229`` on make's command line, Tcl or environment
variable ``grade`` or ``MUSCA_GRADE`` when the file is read) runs ``clk`` at
813.8 ps. Uncertainty, derates, loads, drivers and the scan budgets stay as
above. The link and reset budgets are taken again from the measured
composition of the flat hop and reset path of release 1.1, because the
released ones were never tight: at 813.8 ps a tile could use 587 ps behind
``link_in`` and 477 ps ahead of ``link_out`` and still pass its own sign-off,
while a hop has 786.8 ps in all.

The measurements come from a rebuild of release 1.1 whose layouts give
release 1.1's GDS digests (``runs/release_1.1_short_paths.rst``, made by
``make short-paths``; flat sessions of ``make check-flat-timing``), with the
flow's own extraction:

=========================================================  ========  ======
release 1.1 at 904.2 ps                                    corner    ps
=========================================================  ========  ======
worst link hop, flat (tile 3 to tile 4)                    SS setup  +69.3
its data path in the launching tile, clock to output in    SS        256.8
its data path in the capturing tile                        SS        487.0
worst ``link_in`` path of the tile alone (200 ps budget)   SS setup  +96.1
of it, hold delay cells built for the -100 ps minimum      SS        325
worst ``link_out`` path of the tile alone (310 ps budget)  SS setup  +226.1
the launching side's use: 877.2 - 310 - 226.1              SS        341.1
tile clock pins, spread between the sixteen tiles          SS        1.7
link hop hold, flat                                        FF        +188.6
reset, flat                                                SS setup  +245.8
the tile's part, pin to register (four hold delay cells)   SS        294.8
reset hold, flat                                           FF        +104.2
worst ``rst_n`` path of the tile alone (450 ps budget)     SS setup  +100.8
=========================================================  ========  ======

Setup. Each tile times its half of the hop against its own mean clock
arrival, so a launching tile that meets ``link_out``'s maximum D_out and a
capturing tile that meets ``link_in``'s maximum D_in together spend at most
(T - u - D_out) + (T - u - D_in). Flat timing allows T - u, plus what
neither tile sees, delta: the difference between the two tiles' clock pins
(1.7 ps), the 5% derates on the top's unshared tree below the H-tree's last
common buffer (about 7 ps), and the real neighbour in place of the BUFx4
driver and 5 fF load with the channel's wire (taken as 30 ps). So a hop that
both tiles pass meets the period when D_in + D_out >= T - u + delta =
813.8 - 27 + 40 = 826.8 ps. The split follows the measured hop: the
capturing side's logic and buffers took about 256 ps once its hold delay
cells are set aside, and the launching side took 341 ps, 183 ps of it in an
inverter chain that timing repair had no reason to shorten. The grade gives
the capturing tile 446.8 ps (D_in = 340 ps) and the launching tile 296.8 ps
(D_out = 490 ps), 830 ps in all.

Hold. ``link_out`` keeps a minimum of 0, so a launching tile's output changes
no earlier than its mean arrival plus the hold uncertainty. A capturing tile
that meets ``link_in``'s minimum D_min then holds the hop when D_min is at
most the hold uncertainty plus the lead that the launching tile's clock can
have over the capturing tile's at FF: the pin spread and the derates on the
unshared tree, a few ps. The grade takes -30 ps, 38 ps of allowance. Release
1.1's -100 ps left the flat hop 188.6 ps of hold at FF and cost the capturing
tile 325 ps of delay cells at SS on its worst ``link_in`` path.

Reset. The top's part of the reset path took 877.2 - 245.8 - 294.8 =
336.6 ps from the tiles' mean arrival. The grade's ``rst_n`` maximum is 380 ps,
that part with 40 ps for the grade's own top tree, and its minimum is 0:
release 1.1's flat reset hold of +104.2 ps at FF leaves about 44 ps once the
60 ps of the old minimum are given back.

=========  =================  =================
port       release 1.1 (ps)   grade g1229 (ps)
=========  =================  =================
link_in    -100 / 200         -30 / 340
link_out   0 / 310            0 / 490
rst_n      -60 / 450          0 / 380
scan_in    -100 / 200         -100 / 200
scan_out   0 / 310            0 / 310
=========  =================  =================

The turnaround and the head and tail registers are the top's own registers
facing a tile, so their hold guards are the top's: its hold repair builds
them with the grade tile's timing views, which no longer carry the
capturing tile's 70 ps of extra guard.

The low-power build
-------------------

The low-power build of release 1.3 (``GRADE=lp``) keeps ``clk`` at 904.2 ps
and release 1.1's uncertainty, derates, loads, drivers and scan budgets. Its
link and reset budgets are taken again from the measured composition of
release 1.1's flat hop and reset path (the table in the section above), as
the grade did at 813.8 ps, because release 1.1's hold budget of -100 ps on
``link_in`` put hold delay cells on every link input path (1,302 cells, 2.9%
of the tile's power on its own workload), and those cells switch with the
Gram broadcast.

Setup. A hop that both tiles pass meets the period when D_in + D_out >=
T - u + delta = 904.2 - 27 + 40 = 917.2 ps, with the same delta of 40 ps as
the grade (pin spread, derates on the unshared tree, the real neighbour and
the channel's wire). Release 1.1's capturing side took about 256 ps once its
hold delay cells are set aside, and its launching side 341.1 ps. The build
gives the capturing tile 457.2 ps (D_in = 420 ps) and the launching tile
377.2 ps (D_out = 500 ps), 920 ps in all, so each side keeps at least 36 ps
over what release 1.1 used.

Hold. The hold budget does not depend on the period, so it is the grade's:
``link_in`` -30 ps and ``link_out`` 0, with 38 ps of allowance over the hold
uncertainty.

Reset. The top's part of the reset path took 336.6 ps in release 1.1, so the
build takes the grade's ``rst_n`` budget of 0 / 380 ps: the tile has
497.2 ps behind the port, and needs no hold delay cells for a negative
minimum.

=========  =================  =================  ======================
port       release 1.1 (ps)   grade g1229 (ps)   low-power build (ps)
=========  =================  =================  ======================
link_in    -100 / 200         -30 / 340          -30 / 420
link_out   0 / 310            0 / 490            0 / 500
rst_n      -60 / 450          0 / 380            0 / 380
scan_in    -100 / 200         -100 / 200         -100 / 200
scan_out   0 / 310            0 / 310            0 / 310
=========  =================  =================  ======================

On the low-power tile the link guard cells fell from 1,302 to 593, and their
power from 0.319 to 0.127 mW on the tile's workload (runs/musca_lp.rst). The
remaining ones hold the -30 ps minimum with the flow's 15 ps hold margin. The
top's port budgets are release 1.1's, since the period is.

The clock gates that synthesis infers in the low-power tile sit behind the
root gate. Their enables are timed as clock-gating checks at SS and FF in
both modes, with the same uncertainty; ``scan_en`` reaches their test enables
as it reaches the root gate's, so in ``shift`` every gate is open by case
analysis.

The SRAM clock gates of release 1.4
-----------------------------------

This section is about the top. Release 1.4 puts a kit clock gate
(ICGx8DC_ASAP7_75t_SL) in front of each SRAM's clock pin. Its enable is the
buffered copy of the macro's ``ce`` nearest to it, and its test enable is
``scan_en``.
The top's constraints, ``constraints/musca_top.sdc``, read as for release 1.3
(grade ``lp``, 904.2 ps), time the gates without a new line. The kit's
Liberty marks these cells as integrated clock gates and gives them setup and
hold checks on the enable (ENA) and the test enable (SE) against the clock
pin (CLK). The timer therefore checks each enable as it checks a register's
data input, with the clock's uncertainty and the 5% derates, and carries the
clock through the gate to the macro. The top's own unit gates are timed the
same way: sign-off's timing of release 1.3's top reports a setup and a hold
slack at the enable of each of its 33 clock gates.

The file's case analysis on ``scan_en`` sets what each mode times at the
gates:

======  ==================  ============================================================
mode    ``scan_en``         the SRAM gates
======  ==================  ============================================================
func    held at 0           pass the clock in cycles with ``ce``, the enable timed
shift   held at 1           held open, so the macros see the 10 ns clock in every cycle
layout  free, whole period  enable and test enable timed, so repair covers ``scan_en``
======  ==================  ============================================================

In ``shift`` the enable's checks stay, at the 10 ns period. The SRAMs' 10%
derate names their library cells (``fakeram_*``), so it still covers the
macros' own delays and does not reach the gates, which take the 5% of every
kit cell. The port budgets count from the mean clock arrival at the
registers, which leaves out macros and clock gates, so the gates do not move
them.

The enable gives up setup margin. Its setup is taken at the gate's clock
pin, about 40 ps ahead of the macro's, because the gate's own delay and its
wire into the macro lie between them. The kit asks 77 to 100 ps of setup on
ENA at SS, where the macro asks 50 ps on ``ce_in``. The gate can stand up to
55 um and three tree levels from the macro, so the enable must arrive about
60 to 95 ps before ``ce_in`` needs to. In sign-off's timing of release 1.3's
top (``func``, SS), the worst setup slack at a ``ce_in`` pin was +114.4 ps,
at ``u_est_ram[0]`` from the ingress's write bank register, and the next was
+121.7 ps, at the curve store from the selector's state. So the tightest
enables keep about 20 to 55 ps. The wire to the gate also loads the ``ce``
net, so the slack at ``ce_in`` itself can fall a little.

Hold is easier at the gate than at ``ce_in``. The kit's hold requirement on
ENA is below zero at SS and FF, where the macro asks 50 ps on ``ce_in``, and
the gate's clock comes earlier than the macro's. The worst hold slack at a
``ce_in`` pin in release 1.3 was +37.7 ps at FF, at the result store.

On the ECO's top every gate's enable is timed at SS and FF in both modes,
with the same uncertainty as every other path. In sign-off's whole run the
tightest is the curve store's, +13.4 ps of setup at SS, from the selector's
state through the curve read logic; that path reached ``ce_in`` with
+121.8 ps in release 1.3. The other enables keep +226 to +377 ps, because
bank 0's gates take ``ce`` from a buffered copy 35 um away in place of the
copy at the macros' pins, 56 um below them. Every enable's hold is above
+130 ps at FF. The enable leads ``ce_in`` by 78 to 90 ps for the four gates
on ``clknet_leaf_5_clk`` and by 53 to 55 ps for the other four, which sit
closer to their macros' clock (``make sram-timing``).

The compact top of release 1.5
------------------------------

Release 1.5 uses the same constraints as release 1.4, with the low-power
grade's period. Its placement stage alone adds an ideal latency of -40 ps on
the eight SRAM gates' clock pins and holds the macros' clock pins at zero,
because an ideal latency set on a pin also reaches the clock network beyond
it. That stands in for the gate's lead of about one leaf buffer, which
placement cannot see with ideal clocks. It is not part of the SDC, the
hand-off constraints or sign-off. On the routed top each enable keeps at
least +181.4 ps of setup at SS (the curve store's) and +121.0 ps of hold at
FF in both modes, and the gates lead their macros by 34 to 49 ps at SS
(``make sram-timing-compact``).
