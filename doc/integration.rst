Integration notes
=================

``musca_top`` goes into the modem as one hard macro of 657.126 x 212.22 um
(139,455.3 um2, 3.10:1 wide). It holds sixteen ``musca_tile`` macros and eight
SRAMs, routes on M1 to M7, and its abstract blocks those layers over the whole
outline, so the chip routes across it on M8 and M9 only. Its behaviour at the
ports is in *Musca-CQI interface*, and its plan in *Musca-CQI specification*
and *Floorplan of musca_top*. These notes give what the chip needs to place,
power, clock, time and test it.

Unless a line says otherwise, figures come from the layout of the last whole
sign-off run of the top in release 1.0 (commit 6160c92): its routed DEF,
sign-off's reports,
and flat timing of both levels (``make check-flat-timing``). Figures that rest
on the SRAM models are estimates, and are marked so. The next section gives
what release 1.1 changes.

Release 1.1
-----------

Release 1.1 adds the CQI back-off register (``CQI_BACKOFF`` at 0x7, in
*Musca-CQI interface*) to the top as a functional ECO on release 1.0's routed
top. The ECO adds 34 registers and their logic in the north-west of the
control column, keeps the place of every other cell and the clock tree, and
routes only the nets that it changed. For the chip this means:

* The top's netlist, GDS, parasitics, Liberty views and constraints with
  resolved port budgets are new, written from the ECO's layout, and the
  chip's timing, power and IR analyses must take them.
* The top's LEF is written again from the same layout, and its pins and
  outline are those of release 1.0. The chip's floorplan, pin routing and
  supply connection therefore need no change.
* The tile's GDS, LEF and Liberty views in the hand-off are release 1.0's.
* Scan chain 13 is 34 flops longer (see Scan), so the top's test patterns
  must be generated again.
* ID reads revision 1 in bits [7:4], so software can tell the two releases
  apart.

The pins, port budgets, resets, clock periods and SRAM models are unchanged.
The figures under Power and Clocks below are those of the release 1.1 build
(Runs, section Release 1.1), and each table says where release 1.0's differed.

Release 1.2: the 1,228.8 MHz grade
----------------------------------

Release 1.2 adds the grade ``g1229``: release 1.1's design built again for
``clk`` at 813.8 ps (1,228.8 MHz), for a chip that keeps release 1.1's
place for the engine. For the chip:

* Outline, signal pins (edge, layer, track and order), supply pins on the M7
  straps, obstructions by layer and the routing layers are release 1.1's: the
  grade's top abstract has the same outline and all 246 signal pins equal to
  release 1.1's (``make check-top-pins GRADE=g1229``), so floorplan, pin
  routing and supply connection need no change.
* Everything inside is new: netlists, GDS, parasitics, Liberty views and the
  constraints of each mode, in ``build/g1229/handoff`` (``make
  handoff-g1229``), and the chip's timing, power and IR analyses must take
  them.
* ``clk`` is 813.8 ps with the same uncertainty (27 ps setup, 8 ps hold) and
  derates. The top's port budgets are the same shares of the period, so in
  ps they shrink by a tenth: ``est_*`` 366.2 ps, ``rpt_*`` 406.9 ps, other
  ``clk`` ports 325.5 ps. ``clk_cfg`` and its port budgets are unchanged.
* Power on the TT workload is 255.1 mW at 813.8 ps (release 1.1: 231.8 mW at
  904.2 ps), the SRAMs taken at 3 mW each as before. The top's static drop
  is 1.33% against its 1.5% share (release 1.1: 1.20%), and the tile's own
  0.29% against 0.5%.
* Clock insertion at SS, flat: 191.1 ps to a tile clock pin (limit 245 ps),
  367.8 ps to a tile flop (595 ps), skew across the hierarchy 62.0 ps
  (100 ps), on sign-off's parasitics of the release 1.2 build (commit
  85ca475). Port register skew 20.9 ps against 5% of the period, 40.7 ps.
* Scan chains, their order and lengths follow the grade's own placement; the
  test patterns must be generated for the grade's netlist.

Figures of the grade's release build are in *Release notes*, section Release 1.2,
and in ``runs/release_1.2.rst``.

Release 1.3: the low-power build
--------------------------------

Release 1.3 is release 1.1's design built again at the same clock for less
power (``musca_top_lp``, ``GRADE=lp``). For the chip:

* Outline, signal pins (edge, layer, track and order), supply pins on the M7
  straps, obstructions by layer and the routing layers are release 1.1's: the
  top's abstract is byte for byte release 1.1's, and ``make check-top-pins
  GRADE=lp`` compares its outline and all 246 pins. The SRAMs keep their
  places and the tile channels their width.
* Everything inside is new: netlists, GDS, parasitics, Liberty views and the
  constraints of each mode, in ``build/lp/handoff`` (``make handoff-lp``).
  The tiles are smaller (59.562 x 88.29 um) and sit packed from the control
  column; the 13.4 um that they freed at the east end hold no cells.
* ``clk`` stays at 904.2 ps with the same uncertainty, derates and port
  budgets.
* Power on the TT workload is 201.1 mW (release 1.1: 231.8 mW), the SRAMs
  taken at 3 mW each as before; the tile draws 9.00 mW on its own workload
  (10.90 mW). The top's static drop is 1.09% against its 1.5% share (release
  1.1: 1.20%), the tile's 0.27% against 0.5%. Idle power is 1.42% of full
  load.
* Clock gates: each tile has 66 clock gates that synthesis inferred, behind
  its root gate, with ``scan_en`` on their test enables; in shift every
  register is clocked, as before. The tile's reset behaviour at its pins is
  release 1.1's.
* Clock insertion at SS, flat: 194.1 ps to a tile clock pin (limit 245 ps),
  401.1 ps to a tile flop (595 ps), skew across the hierarchy 71.6 ps
  (100 ps). Port register skew 14.6 ps against 45.2 ps.
* Scan chains, their order and lengths follow the build's own placement; the
  test patterns must be generated for its netlist.

Figures are from the low-power build of commit 6ae0ef4 (``runs/musca_lp.rst``)
and the release build in *Release notes*, section Release 1.3.

Release 1.4: SRAM clock gates
-----------------------------

Release 1.4 puts a clock gate in front of each of the eight SRAMs of release
1.3's top, as a power ECO on release 1.3's routed database
(``musca_top_lp_eco``). A macro is then clocked only in the cycles in which
its chip enable is high. For the chip:

* Outline, signal pins (edge, layer, track and order), supply pins on the M7
  straps, obstructions by layer and the routing layers are release 1.3's,
  and so release 1.1's. The ECO moves no pin and the top's LEF equals release
  1.3's, so floorplan, pin routing and supply connection need no change. The
  tile and its views are release 1.3's, and the SRAMs keep their places.
* The top's netlist, GDS, parasitics, Liberty views and the constraints of
  each mode are written again from the ECO's database, in release 1.3's list
  of top files, and the chip's timing, power and IR analyses must take them.
* Eight gates replace the eight SRAM clock buffers (see below). No other
  cell moves, and only the nets at the gates' pins, and any that the ECO's
  timing repair changes, are routed again.
* ``clk`` stays at 904.2 ps with the same uncertainty, derates and port
  budgets. The port budgets count from the mean clock arrival at the top's
  registers, which leaves out macros and clock gates, so the gates do not
  move it.
* Power on the TT workload is 177.7 mW against a goal of at most 181.0 mW
  (release 1.3: 201.1 mW). The kit's SRAM model charges every clock edge
  whatever the chip enable holds, so the saving is an estimate. The SRAMs are still taken at 3 mW each besides
  their Liberty figure, for power and for IR drop.
* Resets behave at the pins as in release 1.3. The SRAM gates stay shut
  while the top is in reset, because the macros have no reset and no access
  starts in reset.
* ``scan_en`` also drives the gates' test enables. In shift every gate is
  open, so the SRAMs see the shift clock as in release 1.3. No flop is
  added, so the chains, their order and lengths are release 1.3's. The
  netlist is new, so the test patterns must be generated for it.

Each gate takes the place of its SRAM's own BUFx12f, beside a leaf of the
top's register tree, and drives the same wire into the macro's clock pin, so
the tree above it does not change. The cell is ICGx8DC_ASAP7_75t_SL, one of
the kit's two DC gates: into the macro's 25 fF pin and up to 55 um of wire
they come within 1 to 8 ps of the buffer at SS by the kit's Liberty, where
ICGx4 and ICGx5 are 21 to 32 ps slower, and the SLVT cell asks less setup on
its enable than the LVT one. A DC gate is 2.592 um wide against the buffer's
0.972 um, so each gate stands on the nearest free sites, 0.27 to 4.32 um from
its buffer's place.

======================================  ==========================================
gate                                    clocks
======================================  ==========================================
``u_est_ram[k].u_sram.u_gate.u_icg``    ``u_est_ram[k].u_sram.u_macro``, k = 0 to 5
``u_result_ram.u_gate.u_icg``           ``u_result_ram.u_macro``
``u_curve_ram.u_gate.u_icg``            ``u_curve_ram.u_macro``
======================================  ==========================================

=====  ==================================================================
pin    net
=====  ==================================================================
CLK    the register tree's net that drove the SRAM's BUFx12f
GCLK   the wire into the macro's ``clk`` pin, as before
ENA    the chip enable, from the buffered copy nearest to the gate
SE     ``scan_en``, from a net of its buffer tree
=====  ==================================================================

A gate's clock pin loads the tree net above it with 5.94 fF in place of the
buffer's 2.26 fF. Six macros are clocked within 15 ps of release 1.3's
arrival at SS (0.6 to 11.5 ps later). ``u_est_ram[4]`` and ``[5]`` are 19.6
and 19.9 ps later, because the four gates on ``clknet_leaf_5_clk`` slow the
slew into ``clkbuf_leaf_7_clk``, whose net carries their gates, and the
registers behind ``u_gram.g_slot[1]`` on that net moved with them (298.4 to
319.2 ps). Sign-off's timing of the top passes with them, and the limits on
insertion and skew are release 1.3's (run record *Release 1.4: SRAM clock
gates on release 1.3's top*).

A real memory that replaces a model gets a clock edge only in the cycles of
an access, so it must not need idle clock edges (for a refresh or a
power-down sequence, for example). Its read data may hold or change between
accesses, since every reader loads read data in the cycle after its read,
and the one load in reset (the Gram unit's) is never used (*Musca-CQI
specification*, section Release 1.4: SRAM clock gates).

Release 1.5: the compact top
----------------------------

Release 1.5 is release 1.4's design built again from its RTL in a smaller
outline (``musca_top_compact``), for a smaller slot. For the chip:

* The die is 643.734 x 207.36 um (133,485 um2, 3.10:1) in place of 657.126 x
  212.22 um. The tiles, the SRAM stacks and the channels keep their places
  from the south-west corner, and the result and curve stores drop 4.848 and
  4.896 um with the core's top edge.
* Every port, its layer and the pin order are release 1.3's. Three groups
  move: the estimate stream on the west edge (``est_*``) moves down 4.896 um
  (102 M4 tracks); every north pin keeps its layer and x on the new north
  edge, y = 207.36 um; ``clk`` moves from x = 371.004 to 364.332 um and
  ``scan_en`` from 371.964 to 365.292 um, above the middle of the array.
  ``make check-compact-pins`` holds each move.
* The supply pins are the M7 straps of the same pitch and first stripe, 119
  of each net in place of 122, across the shorter core.
* Everything inside is new: placement, clock tree, routing, netlists, GDS,
  parasitics, Liberty views and the constraints of each mode, in
  ``build/lp/handoff_compact`` (``make handoff-compact``). The tile's
  hand-off is release 1.3's.
* ``clk`` stays at 904.2 ps with the same uncertainty, derates and port
  budgets. Power on the TT workload is 178.0 mW against a goal of at most
  180.0 mW (release 1.4: 177.7 mW), an estimate as in release 1.4. The top's
  static drop is 0.76% of its 1.5% share.
* The SRAM gates, their enables, resets and scan behaviour are release
  1.4's. Each gate stands where the tree put the SRAM's buffer, and every
  macro is clocked within 4.4 to 23.6 ps before the registers' mean at SS.
* Clock insertion at SS, flat: 191.3 ps to a tile clock pin, 397.8 ps to a
  tile flop, skew across the hierarchy 51.6 ps; port register skew 13.5 ps.
* The scan chains keep their count and ports, and follow the new placement,
  so the test patterns must be generated for its netlist.

Figures are from the development build (run record *Release 1.5: the compact
top*) and the release build in *Release notes*, section Release 1.5.

The rest of these notes describe release 1.1.

Pins
----

Signal pins lie on the west and north edges only, each 0.024 x 0.084 um at
the die edge and centred on a routing track. The tracks of both pin layers
have a 0.048 um pitch with a 0.012 um offset from the die origin, and the pin
script keeps neighbouring pins at least 0.288 um (six tracks) apart.

=====  =====  ======  ==========================================================
edge   layer  pins    ports
=====  =====  ======  ==========================================================
west   M4     99      estimate stream
north  M5     145     everything else
east          0
south         0
=====  =====  ======  ==========================================================

Along each edge the ports sit in groups, with positions in um from the
south-west corner (``y`` on the west edge, ``x`` on the north edge):

=========================================================  =====  ====  ===================
ports                                                      edge   pins  position (um)
=========================================================  =====  ====  ===================
``est_valid``, ``est_ready``, ``est_last``                 west   3     51.564 to 52.140
``est_data[95:0]``                                         west   96    52.428 to 79.788
``scan_in[16]``                                            north  1     2.028
``rst_n``                                                  north  1     5.772
``rpt_*``                                                  north  35    39.180 to 48.972
``cfg_*``, ``clk_cfg``, ``rst_cfg_n``                      north  73    49.548 to 72.300
``scan_out[16:0]``                                         north  17    82.668 to 87.276
``scan_in[15:0]``                                          north  16    87.564 to 91.884
``clk``                                                    north  1     371.004
``scan_en``                                                north  1     371.964
=========================================================  =====  ====  ===================

The pin script fixes the groups and leaves the order inside them to the pin
placer, which orders bits by their connections, so a bus is not in bit order
and a port can move within its group's stretch of edge from one build to the
next. The estimate
stream lies between 2 um above the south-west corner and 2 um below the
lowest SRAM of the west column (the curve store), next to the ingress. The
report stream, the register port and the scan ports lie over the column's
logic channels, from 2 um to 4 um past the column's east edge, and ``rst_n``
within 6 um of the north-west corner. ``clk`` is on the M5 track nearest the
middle of the tile array, above the root of the tree, and ``scan_en`` 20
tracks east of it, because it fans out to all sixteen tiles. The exact place
of every bit is in the LEF of the build that is handed over.

Power
-----

VDD and VSS are the top's supply pins. Each is 121 vertical M7 straps,
0.544 um wide at a 5.4 um pitch, running from ``y`` = 1.071 to 211.149 um. The
VDD straps are centred at ``x`` = 3.72 + 5.4k um and the VSS straps 0.64 um
west of them (k = 0 to 120), so the pairs cover the whole block, tiles and
SRAMs included. The chip's grid lands on them from M8. Inside, the grid is:

======  =========  ==============  ==================================================
layer   width, um  pitch, um       use
======  =========  ==============  ==================================================
M1, M2  0.018      every row       cell rails
M5      0.12       5.4             top's logic areas, joined to M2 and M6
M5      0.12       2.7             over each SRAM, joined to its M4 rails and to M6
M6      0.576      5.4             across the whole block, onto the tiles' M5 straps
M7      0.544      5.4             supply pins
======  =========  ==============  ==================================================

A tile's own supply pins are 11 M5 straps a net, 0.12 um wide at 5.4 um.

The specification's static IR limit is 2% of the supply per rail, shared as
0.5% inside a tile and 1.5% in the top, because the two drops add. A cell in
a tile sees the top's drop at the tile's straps plus the tile's own. Sign-off
measures each level with an ideal supply on all of its own supply pins
(at 0.7 V, so 1% is 7 mV), the tile in its own run on the same tile layout:

=====  =====  ===================  ===================
level  limit  VDD                  VSS
=====  =====  ===================  ===================
tile   0.5%   0.260% (1.82 mV)     0.273% (1.91 mV)
top    1.5%   1.196% (8.37 mV)     1.175% (8.22 mV)
sum    2%     1.46%                1.45%
=====  =====  ===================  ===================

The top's worst point lies in tile 4, at (405.996, 145.2) um. The two shares
take the whole 2%, so none of it is left for the chip. The chip may assume
that the block drops at most 2% below the voltage at its M7 pins (1.46% as
measured), and any drop of its own grid down to those pins comes on top, out
of the chip's own budget. The drops are estimates, because they rest on the
SRAM power below.

Sign-off's power analysis gives 231.8 mW at TT in the workload run of the
testbench, with each tile at the 10.90 mW of the tile's own workload (an
estimate, for the same reason). The ECO left both the power and the top's IR
drop of release 1.0 unchanged to the figures given.

Clocks
------

========  ========  ==========================================  =============================
clock     port      period                                      enters
========  ========  ==========================================  =============================
clk       clk       904.2 ps (1,105.92 MHz)                     north, ``x`` = 371.004 um
clk_cfg   clk_cfg   4,069 ps (245.76 MHz), asynchronous to clk  north, ``x`` = 55.596 um
========  ========  ==========================================  =============================

Both run at 10 ns in scan shift. The block builds its own trees from the two
pins: an H-tree along the middle channel to the sixteen tile clock pins, and
the tree builder's tree for the top's registers and SRAMs, balanced to the
tiles' flops.

================================================  ====================  ===============  ===============  ====================
figure                                            limit                 SS               FF               from
================================================  ====================  ===============  ===============  ====================
``clk`` to any tile clock pin                     245 ps                193.3 ps         120.8 ps         flat timing
``clk`` to any tile flop                          595 ps                370.3 ps         228.2 ps         flat timing
spread over all 48,515 ``clk`` flops              100 ps                64.7 ps          35.4 ps          flat timing
``clk`` to the top's registers, mean                                    329.2 ps         206.1 ps         sign-off
``clk`` port registers (485) from that mean       45.2 ps (5%)          26.0 ps          10.3 ps          sign-off
``clk_cfg`` to its registers, mean                                      63.6 ps          37.6 ps          sign-off
``clk_cfg`` port registers (35) from that mean    203.5 ps (5%)         0.9 ps           0.8 ps           sign-off
================================================  ====================  ===============  ===============  ====================

The first three limits are the specification's, and the 5% limits sign-off's.
At SS the ``clk`` flops arrive between 335.0 ps (the tiles' reset register)
and 399.7 ps (a register of the collector). Release 1.0's top had 48,481
flops, a spread of 73.6 ps and a port register skew of 34.2 ps at SS. The
ECO resized the buffer above the ingress control registers' leaves, which
had come 34 ps late, and that brought both down.

The chip sees the block as one sink on each clock. Every port budget counts
from the mean clock arrival at the block's registers, which is 329.2 ps after
the ``clk`` pin at SS (250.4 ps at TT, 206.1 ps at FF) and 63.6 ps after the
``clk_cfg`` pin (47.0 ps at TT, 37.6 ps at FF). The clock tree stage keeps the
port registers close to that mean, and moves a branch of them one level up
the tree when it arrives more than 35 ps late on average. The chip's tree must
balance the block's clock pins against its own registers that talk to the
ports with these insertions, so that those registers are clocked at the
block's mean arrival. The Liberty views carry the insertion on both clock
pins, so a tree builder that reads them can balance the block from them. Nothing inside
the block needs balancing from outside.

Resets
------

=============  ========  =================  ============================
reset          clock     kind               shortest assertion
=============  ========  =================  ============================
``rst_n``      clk       active low, sync   6 ``clk`` cycles
``rst_cfg_n``  clk_cfg   active low, sync   2 ``clk_cfg`` cycles
=============  ========  =================  ============================

Both resets are synchronous, because the kit's scan flops have no
asynchronous reset. Each is timed as an input of its own clock (see the port
budgets below), so the chip must drive it from logic on that clock, and the
clock must run while it is asserted. ``rst_n`` is registered at the port and
reaches the tiles through three more stages, and each tile registers it once
more, which sets the six cycles. ``clk_cfg`` may stop while ``cfg_req`` and
``cfg_ack`` are both low and ``rst_cfg_n`` is high; the ``clk`` domain does
not need it.

At power-up both resets must be asserted together, with both clocks running,
and ``rst_n`` released at least three ``clk`` cycles after ``rst_cfg_n``,
because only ``rst_cfg_n`` clears the power-up state of the register port's
``clk`` side. After power-up the two resets are independent, and no order
between them is required. Either may be asserted or released first, or
alone. ``rst_cfg_n`` never reaches the ``clk`` domain, and under ``rst_n``
the register port keeps its handshake, so a register access is neither lost
nor acknowledged twice. *Musca-CQI interface*, section Resets, gives what
each reset alone does and why the power-up order matters. In scan shift both
resets must be held high.

Port timing
-----------

A port's budget is the time the chip may spend outside the block, counted
from the block's mean clock arrival at its registers (see Clocks), as maximum
input and output delay. The minimum delay is 0 on every port. Budgets are set
as fractions of the period in the top's constraints:

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - func
     - shift (10 ns)
   * - ``est_valid``, ``est_data``, ``est_last`` in, ``est_ready`` out
     - west
     - clk
     - 45%, 406.9 ps
     - 50%, 5,000 ps
   * - ``rpt_ready`` in, ``rpt_valid``, ``rpt_data``, ``rpt_last`` out
     - north
     - clk
     - 50%, 452.1 ps
     - 50%, 5,000 ps
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` in, ``cfg_ack``,
       ``cfg_rdata`` out
     - north
     - clk_cfg
     - 40%, 1,627.6 ps
     - 50%, 5,000 ps
   * - ``rst_n``
     - north
     - clk
     - 40%, 361.7 ps
     - held at 1
   * - ``rst_cfg_n``
     - north
     - clk_cfg
     - 40%, 1,627.6 ps
     - held at 1
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - north
     - clk
     - 40%, 361.7 ps
     - 50%, 5,000 ps
   * - ``scan_in[16]``, ``scan_out[16]``
     - north
     - clk_cfg
     - 40%, 1,627.6 ps
     - 50%, 5,000 ps
   * - ``scan_en``
     - north
     - clk
     - held at 0
     - held at 1

``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` also go straight into ``clk``
registers, which sample them only after the synchronized request. The master
holds them from before ``cfg_req`` rises until ``cfg_ack`` rises, so that
path is bounded to one ``clk_cfg`` period (4,069 ps) rather than timed
between the two clocks.

The budgets assume a BUFx4_ASAP7_75t_L driving every input and 5 fF on every
output, with a maximum transition of 200 ps. Both clocks carry 27 ps of setup
and 8 ps of hold uncertainty, and cells and nets 5% early and late derates.

Inside, the top relies on the tile's own budgets, which are set against the
tile's mean arrival and derived from the link hop in *Tile constraints*:

==============  ===========  ===========  ===================================
tile port       min (ps)     max (ps)     modes
==============  ===========  ===========  ===================================
``link_in``     -100         200          all
``link_out``    0            310          all
``rst_n``       -60          450          all
``scan_in``     -100         200          all
``scan_out``    0            310          all
``scan_en``     0            450          layout (held in func and shift)
==============  ===========  ===========  ===================================

Flat timing of the routed top checks the hops between tiles directly.

SRAM models
-----------

====================================  ================  =====  ==========
instances                             model             count  size (um)
====================================  ================  =====  ==========
``u_est_ram[0:5]``, ``u_result_ram``  fakeram_256x128   7      16.72 x 84
``u_curve_ram``                       fakeram_256x64    1      16.72 x 42
====================================  ================  =====  ==========

The SRAMs are the platform's fakeram models. Their Liberty view has one
typical corner (0.7 V, 25 C), so the top's constraints derate their cell
delays by 10% early and late at every corner. They have no layout, so the
top's GDS holds for each a cell with only its outline on the boundary layer
(100/0), and sign-off takes them as black boxes. The chip must put real
memories in their place, and then redo timing, DRC and LVS around them.

The specification takes each SRAM at 3 mW. Sign-off's power and IR analyses
add those 3 mW to what the Liberty view gives for the workload (about 3.1 mW),
so each SRAM counts about 6.1 mW there. Every figure that rests on the SRAMs
is an estimate: their timing, the paths to and from them in the views, the
power and the IR drop, and the GDS at their places.

Scan
----

Every flop is a scan flop on one of 17 chains, from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 15 start straight at tile ``k``'s first chain,
run through its second chain and end on a run of the top's ``clk`` flops,
whose last four are the ones nearest ``scan_out[k]``. The turnaround register
``u_turn`` is split between chains 7 and 8. Chain 16 holds the ``clk_cfg``
flops and ends on the one nearest ``scan_out[16]`` that is no synchronizer
stage.

=======================  ========  =============  ==============================  ======
chains                   clock     tile flops     top flops                       total
=======================  ========  =============  ==============================  ======
0                        clk       1,360 + 1,359  276                             2,995
1 to 6, 9 to 12, 14, 15  clk       1,360 + 1,359  290                             3,009
7                        clk       1,360 + 1,359  465 (175 of them ``u_turn``)    3,184
8                        clk       1,360 + 1,359  466 (176 of them ``u_turn``)    3,185
13                       clk       1,360 + 1,359  324 (34 new in release 1.1)     3,043
16                       clk_cfg                  37                              37
=======================  ========  =============  ==============================  ======

The counts come from the routed netlists of both levels, following each scan
input back to the flop output that drives it, and agree with the placement
logs. In all the chains hold 48,552 flops, 16 x 2,719 in the tiles and 5,048
in the top. In chain 13 the ECO's 34 flops follow a flop of the top that is
no synchronizer stage, and chain 8 stays the longest. Release 1.0 had 290
top flops in chain 13 (3,009 in all), and 48,518 flops in all the chains.

In shift, ``scan_en`` is 1, both clocks run at 10 ns and both resets are held
high, so a full load takes 3,185 shift cycles (31.85 us). In function
``scan_en`` is 0. Clock gates take ``scan_en`` on their test enable. At-speed
transition test uses launch-on-capture, so ``scan_en`` never switches at
speed and the capture paths are the ones that function mode times. No chain
mixes the two clocks, so there are no lockup latches, and a pattern pulses
one domain at speed.

``scan_in[0]`` to ``scan_in[15]`` reach no flop of the top, so they are timed
in shift only. In function they reach only the scan inputs of tile flops,
which ``scan_en`` = 0 deselects, and the function mode cuts them
(``make scan-in-proof`` proves this on the tile's netlist).

Hand-off views
--------------

After a whole sign-off of both levels, ``make handoff`` collects the views of
each level in ``build/handoff/musca_tile/`` and ``build/handoff/musca_top/``,
with file names that start with the level:

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``<level>.gds``
     - routed layout with the kit's cells merged, the top's also with the
       tiles' layouts and the SRAM outline cells
     - ``make tile``, ``make top``
   * - ``<level>.lef``
     - abstract: outline, pins, supply straps, obstructions
     - ``make views-tile``, ``make views-top``
   * - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - Liberty timing views at SS, TT and FF, one corner a session, from the
       constraints without the port drivers
     - ``make views-tile``, ``make views-top``
   * - ``<level>.v``
     - final netlist with every placed cell
     - ``make handoff``
   * - ``<level>_logic.v``
     - the same without fill, decap and tap cells
     - ``make handoff``
   * - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - parasitics as sign-off extracted and timed them
     - ``make signoff``
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of each mode, with the port budgets resolved against this
       layout's mean clock arrival
     - ``make handoff``
   * - ``MANIFEST.rst``
     - every file with its content, make target, commit and sha256
       (generated)
     - ``make handoff``

In release 1.1 the top's GDS, LEF and Liberty views come from the ECO's
layout (``make eco``), and the tile's files are those of release 1.0.

The LEF and Liberty views of both levels are also committed under
``views/musca_tile/`` and ``views/musca_top/``. They are generated
(``make update-views``), say so on their first line, and sign-off holds them
equal to the views of each build.

What the views leave out:

* The LEF blocks M1 to M7 and the threshold implant layers over the whole
  outline.
* The Liberty views carry timing only. They have no power groups, so the
  chip's power analysis must take the figures under Power, and no OCV
  tables, so the user applies the 5% derate of the constraints.
* Each Liberty view holds one mode, the layout mode of the constraints, which
  has the function clocks and leaves ``scan_en`` free. Shift timing needs the netlist, the
  parasitics and the shift constraints.
* The top's Liberty views leave out every path exception with ``-through`` or
  ``-to``, and the router's model writer warns of it. Every exception of the
  top names ``-to``, so the views time, for example, ``cfg_we``, ``cfg_addr``
  and ``cfg_wdata`` for setup and hold against ``clk``, and ``scan_in[15:0]``
  at the ``clk`` period, where the block's constraints bound or cut those
  paths. The views can therefore be tighter than the block. *Views against
  flat timing* compares the top timed on the tile's views with flat timing.
* The top's parasitics cover its own nets, with the tiles' in the tile's.
  The kit has one set of extraction rules, so the three corner files hold
  the same parasitics.
* The SRAMs are models, and every view is an estimate where it rests on them
  (see SRAM models).
