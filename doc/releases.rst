Release notes
=============

Musca-CQI is built as sixteen hardened tiles under a control top on ASAP7.
Release 1.0 froze it at six pair-metric lanes a tile and 1,105.92 MHz, and
releases 1.1 to 1.4 keep release 1.0's top outline (657.126 x 212.22 um) and
signal pins, so that each fits the same slot of the chip floorplan. Release
1.5 fits the outline to the low-power tile for a smaller slot. The
repository keeps no tags, so a release is named by its commit. Each release
build started from a fresh clone with an empty ``build/``, at 8 threads a
run, and its run record in ``runs/`` gives every command with its time and
verdict. The newest release comes first.

Release 1.5: the compact top
----------------------------

Release 1.5 builds release 1.4's design again from its RTL in an outline
derived from release 1.3's low-power tile, for a smaller slot of the chip
floorplan. Its configuration is ``signoff/musca_top_compact.toml``, with the
locked limits of its own name (die area at most 133,600 um2, power at most
180.0 mW), design files at 904.2 ps and a build folder of its own
(``build/lp/musca_top_compact``). The RTL is release 1.4's twice-patched copy
with its synthesis, and the tile, its views and its hand-off are release
1.3's. The development build is recorded in ``runs/musca_top_compact.rst`` and
the release build in ``runs/release_1.5.rst``.

What changed, and why:

* The outline follows from the tile by the floorplan's rules, 643.734 x
  207.36 um (133,485 um2, 3.10:1) against release 1.4's 657.126 x 212.22 um
  (139,455 um2), so the 13.4 um strip at the east end and the 4.86 um in the
  north band that releases 1.3 and 1.4 left free are gone (*Floorplan of
  musca_top*, section The compact outline of release 1.5). The derivative's
  settings (``flow/musca_top_compact/settings.tcl``) are release 1.3's
  without the held core.
* Release 1.3's pins move with the outline in three groups: the estimate
  stream 4.896 um down with the curve store, the north pins onto the new
  north edge, ``clk`` and ``scan_en`` above the middle of the array. The
  project's pin comparison is restated for the derivative (``make
  check-compact-pins``).
* The SRAM gates are in the netlist from synthesis. The tree stage gives
  each the role of the SRAM's BUFx12f in releases 1.0 to 1.3, and placement
  times its enable 40 ps early. Every macro ends within 4.4 to 23.6 ps before
  the registers' mean at SS, and the curve store's enable keeps +181.4 ps of
  setup where release 1.4 kept +13.4 ps.
* In the shorter core the channel between the second and third estimate
  stacks came one to three M3 tracks over at global routing, so the derivative
  places at a target density of 0.70 and holds back 10% of M3 (trials in the
  run record).

===================================  ===================  ===============  ===============
figure                               limit                release 1.4      release 1.5
===================================  ===================  ===============  ===============
die area                             133,600 um2 (1.5)    139,455.3 um2    133,484.7 um2
setup, SS                            slack 0              +13.4 ps         +39.3 ps
hold, FF                             slack 0              +6.8 ps          +12.0 ps
port register skew                   45.2 ps              18.1 ps          13.5 ps
static IR drop                       1.5%                 0.925%           0.756%
power, TT workload                   180.0 mW (1.5)       177.743 mW       178.008 mW
top's own cells                                           8.088 mW         8.354 mW
SRAMs by Liberty                                          1.709 mW         1.707 mW
insertion to a tile flop, flat SS    595 ps               401.1 ps         397.8 ps
skew across the hierarchy, flat SS   100 ps               71.6 ps          51.6 ps
link hop, turnaround, flat SS        slack 0              +326.2, +126.2   +331.7, +99.7
views against flat                   20 ps                11.3 ps          11.3 ps
idle power of the engine             15% of full load     1.35%            1.43%
SLVT share of the top's cells        32%                  3.7%             4.2%
===================================  ===================  ===============  ===============

Power by group (release 1.4 against 1.5, mW): tiles 143.947 both, SRAMs at
3 mW 24.000 both, internal 5.424 and 5.509, switching 3.319 and 3.495,
leakage 1.053 and 1.057, clock group 1.673 and 1.850. These are estimates by
the kit's SRAM model, as in release 1.4. The table's figures are the
development build's, which the release build repeated (below).

.. image:: images/musca_top_compact.png
   :alt: routed musca_top of release 1.5

The routed top of release 1.5 (``make doc-pictures-compact``), byte for byte
the picture of the release 1.5 build of commit a0ae4b6. The array fills the
outline to the turn strip at the east end.

Verdicts of the release 1.5 build (a fresh clone of commit f3b85dc,
fast-forwarded to a0ae4b6 before any step of releases 1.4 and 1.5;
``runs/release_1.5.rst``):

* ``make signoff-compact``: exit 0 in 23 min. ``musca_top_compact`` SIGNOFF
  OPEN, 30 checks passed, open only on its mutant tally. Every own check
  passed (``make compact-checks``), each naming the database it read and its
  die, 643.734 x 207.360 um. The routed DEF and picture are byte for byte the
  development build's.
* ``signoff run --release``: SIGNOFF FAIL on its mutant tally alone, 31
  checks passed, its thirteen release faults caught, each on the
  derivative's own files.
* ``make signoff``, ``make signoff-g1229``, ``make signoff-lp`` and ``make
  signoff-lp-eco``: exit 0 with their earlier verdicts. The hand-offs of
  releases 1.1 to 1.4 equal the four committed manifests file by file (24,
  24, 24 and 12 files).
* CI (``.ci/run``) on a clean clone of f1724f1 with an empty HOME: exit 0 in
  19.1 minutes, beside the release build. For release 1.5 it places the
  compact top from the committed tile views and runs the floorplan and scan
  targets, sign-off's lock and design checks and its early checks on the
  placed layout.

What stays open:

* ``musca_top_compact:mutants:all``: 25 of 30 against 26, the same five
  survivors as the other tops, none in the SRAM gates, a "tool:" row in
  ``signoff/pending`` with this run's logs (survivor 10 undecided under the
  command's fixed limits). So the compact top is not signed off.
* The turnaround keeps +99.7 ps of setup in flat timing (release 1.4:
  +126.2 ps), because the register tree arrives later against the tiles'
  flops in the shorter core.
* M3 holds back 10% of its capacity in place of 15%, to route the channel
  between the second and third estimate stacks, whose tightest spot reads
  117% of what detailed routing can fill (release 1.3: 114%). Detailed
  routing ended with no violation.
* The power figures rest on the kit's SRAM model and are estimates.

``make signoff-compact`` builds release 1.3's tile (``make tile GRADE=lp``),
release 1.4's twice-patched copy and its synthesis, the compact top with its
extraction, GDS, picture and views (``make compact``), runs the
configuration's whole sign-off, the own checks (``make compact-checks``:
flat timing, views, link tracks, SLVT, utilization, idle power, tile current,
the pin comparison, the grid's drop at placement, the SRAM clock check, scan
shift, the four-state reset simulation, link latency and the SRAM timing
listing) and the power tables (``build/lp/power_compact``). ``make
handoff-compact`` then writes ``build/lp/handoff_compact/musca_top_compact``
with release 1.3's list of top files and a manifest of date-free digests
(``runs/handoff_compact_manifest.rst``). The tile's hand-off is release 1.3's
(``make handoff-lp``).

Release 1.4: SRAM clock gates
-----------------------------

Release 1.4 puts a clock gate in front of each of the top's eight SRAMs, as a
power ECO on release 1.3's routed top. Its configuration is
``signoff/musca_top_lp_eco.toml``, with the locked limits of its own name,
design files at 904.2 ps and a build folder of its own
(``build/lp/musca_top_lp_eco``). The tile, its views and the top's outline,
pins and LEF are release 1.3's. The kit's SRAM model charges 1.345 pJ on
every clock edge whatever the chip enable holds, so each macro drew 2.98 mW
of clock power although its enable is high in 0.087% to 5.2% of the
workload's cycles. Every saving below rests on that model and is an
estimate. The ECO's development is recorded in ``runs/musca_top_lp_eco.rst``
and its release build in ``runs/release_1.4.rst``.

What changed, and why:

* Each SRAM wrapper has one ``musca_clock_gate`` between its ``clk`` and the
  macro's clock pin, with ``ce`` on the enable and ``scan_en`` on the test
  enable, so a macro is clocked exactly in the cycles in which it samples
  ``ce_in`` high. The change is ``eco/sram_gates/rtl.patch``, applied to a
  second copy made from release 1.3's patched copy. Release 1.1's four
  patches are named one by one, so releases 1.1 to 1.3 build from the same
  copy as before.
* ``flow/musca_top_lp_eco/gates.tcl`` swaps each SRAM's BUFx12f for an
  ICGx8DC_ASAP7_75t_SL on the nearest free sites (0.27 to 4.32 um away),
  between the buffer's two nets, and moves no other cell. Each enable comes
  from the buffered copy of ``ce`` nearest to its gate, because bank 0's copy
  at the macros' pins left the enable 81.5 ps short. Only the changed nets
  are routed again. One enable buffer and 42 delay cells, at endpoints whose
  hold fell, mend what the gates cost.
* The specification restates the clock gate reset rule for gates with
  registers behind them and names the SRAM gates as the exception. The
  macros have no reset and ``ce`` is low in reset, so those gates stay shut.

Before the ECO, ``make check-sram-clock`` on release 1.3's top found every
macro clocked in all 19,456 cycles of the TT workload's load window, while
the chip enable was high in 5.20% of them for each SRAM of estimate bank 0,
1.08% for bank 1, 2.88% for the result store and 0.087% for the curve store.
The estimate made then was 178.0 mW against the goal of at most 181.0 mW.

Power on the TT workload comes from sign-off's whole runs in
``runs/musca_top_lp_eco.rst``, with the tiles at release 1.3's 8.997 mW each
and 3 mW a macro besides its Liberty (estimates). The two tops there are byte
for byte those of the release 1.3 build (42b6590) and the release 1.4 build
(f5e41fb), which gave the same totals, 201.14 and 177.743 mW.

=====================================  ===========  ===========
figure (mW)                            release 1.3  release 1.4
=====================================  ===========  ===========
top                                    201.142      177.743
tiles                                  143.947      143.947
SRAMs by Liberty                       24.904       1.709
SRAMs at 3 mW each                     24.000       24.000
top's own cells                        8.292        8.088
internal                               28.634       5.424
switching                              3.509        3.319
leakage                                1.053        1.053
=====================================  ===========  ===========

=====================  ===========  ===========
SRAM by Liberty (mW)   release 1.3  release 1.4
=====================  ===========  ===========
``u_est_ram[0]``       3.124        0.292
``u_est_ram[1]``       3.124        0.291
``u_est_ram[2]``       3.122        0.291
``u_est_ram[3]``       3.106        0.162
``u_est_ram[4]``       3.107        0.162
``u_est_ram[5]``       3.107        0.162
``u_result_ram``       3.109        0.217
``u_curve_ram``        3.105        0.132
=====================  ===========  ===========

Each gate draws 1.7 to 4.4 uW, and the macros' leakage (0.129 mW each)
stays. The ECO added 51 cells (8 gates, 1 enable buffer, 42 delay cells) and
removed 8, resized and moved none, and routed 105 nets again (sign-off counts
167 with the neighbours that the router moved), for +241.8 um of wire.

Release 1.3's timing and checks below come from its release build
(``runs/release_1.3.rst``, ``runs/flat_timing_lp.txt``). Release 1.4's setup,
hold and flat timing come from its release build
(``runs/musca_top_lp_eco_signoff.txt``, ``runs/flat_timing_lp_eco.txt``), and
its other figures from ``runs/musca_top_lp_eco.rst``.

====================================  ===============  ===============
figure                                release 1.3      release 1.4
====================================  ===============  ===============
setup at SS                           +46.3 ps         +13.4 ps
hold at FF                            +13.4 ps         +6.8 ps
port register skew, SS                14.6 ps          18.1 ps
static IR drop                        1.087%           0.925%
flat link hop, setup and hold         +326.2, +83.7    +326.2, +83.7
flat turnaround, setup and hold       +126.2, +45.6    +126.2, +45.6
flat head to tile 0, setup and hold   +338.4, +71.3    +338.4, +71.3
flat tile 15 to tail, setup and hold  +205.9, +80.6    +209.3, +60.9
flat reset, setup and hold            +318.7, +60.1    +318.7, +60.1
skew across the hierarchy, SS         71.6 ps          71.6 ps
insertion to a tile flop, SS          401.1 ps         401.1 ps
views against flat                    11.3 ps          11.3 ps
idle power of the engine              1.42%            1.35%
SLVT share of the top's cells         3.7%             3.7%
====================================  ===============  ===============

Flat setup is at SS and hold at FF, in ps. The worst setup of release 1.4 is
the curve store's enable and its worst hold is at ``u_gram``'s scan hops.
Each macro's clock arrival at SS moved by +0.6 to +11.5 ps, except
``u_est_ram[4]`` and ``[5]`` (+19.6 and +19.9 ps), by the SRAM timing listings
(``runs/musca_top_lp_eco_sram_timing_after.rst``).

.. image:: images/musca_top_lp_eco.png
   :alt: routed musca_top of release 1.4

The routed top of release 1.4 (``make doc-pictures-lp-eco``), byte for byte
the picture of the release 1.4 build of commit f5e41fb: release 1.3's layout,
whose eight SRAM clock buffers near the clock trunk are now gates.

Verdicts of the release 1.4 build (a fresh clone of commit 27f2eab,
fast-forwarded to f5e41fb before any step of release 1.4):

* ``make signoff-lp-eco``: exit 0 in 23 min. ``musca_top_lp_eco`` SIGNOFF
  OPEN, 30 checks passed, open only on its mutant tally. Every own check
  passed, the SRAM clock check among them (each macro's clock pulses equal
  its ce-high cycles).
* ``signoff run --release``: SIGNOFF FAIL on its mutant tally alone, 31
  checks passed, its thirteen release faults caught, the SRAM gates' two
  among them (a gate held shut fails the testbench, a gate held open the
  SRAM clock check).
* ``make signoff``, ``make signoff-g1229`` and ``make signoff-lp``: exit 0
  with their earlier verdicts. The hand-offs of releases 1.1, 1.2 and 1.3
  equal those built from commits f9ce936, 85ca475 and 42b6590 in checkouts
  of their own, 24 of 24 files each (SPEF but for its date line, GDS
  digests with dates zeroed).
* CI (``.ci/run``) on a clean clone with an empty HOME: exit 0 in 21.5
  minutes at commit ae71244, beside the release build, and in 14.8 minutes
  at commit 3968b94, which changes only records. For release 1.4 it
  synthesizes the twice-patched RTL and runs sign-off's lock, design and
  bench checks of ``musca_top_lp_eco`` and its early checks on that netlist.
  The ECO's layout, whole run, own checks and release run are not in CI.

What stays open:

* ``musca_top_lp_eco:mutants:all``: 25 of 30 against 26, the same five
  survivors as the other tops, none in the gates, a "tool:" row in
  ``signoff/pending``. So the ECO's top is not signed off.
* ``u_est_ram[4]`` and ``[5]`` are clocked 19.6 and 19.9 ps later than in
  release 1.3, over the 15 ps target. The DC gates' clock pins (5.94 fF
  against the buffers' 2.26 fF) slow the slew on ``clknet_leaf_5_clk`` into
  ``clkbuf_leaf_7_clk``, whose net feeds those two gates, and the registers
  behind ``u_gram.g_slot[1]`` on that net moved with them (298.4 to
  319.2 ps). The mend, a larger ``clkbuf_leaf_5_clk``, changes the clock
  tree, which the ECO's frozen table does not allow. Sign-off's timing passes
  with it.
* Thin margins: the curve store's enable keeps +13.4 ps of setup (release
  1.3's worst setup was +46.3 ps), and ``u_gram``'s scan hops +6.8 ps of hold
  (release 1.3: +13.4 ps).
* The saving is the kit's SRAM model's. A real memory whose clock power
  depends on its enable, or that needs idle clock edges, changes the figure.

``make signoff-lp-eco`` builds release 1.3's levels (``make tile top
GRADE=lp``), the twice-patched copy and its synthesis (``make
lp-eco-synth``), the ECO with its extraction, GDS, picture and views (``make
lp-eco``), runs the configuration's whole sign-off, the project's own checks
on the ECO's top and the power tables (``build/lp/power_lp_eco``). The own
checks (``make lp-eco-checks``) are flat timing, views, link tracks, SLVT,
utilization, idle power, tile current, the top's pins against release 1.3's,
the SRAM clock check, scan shift, the four-state reset simulation, link
latency and the SRAM timing listing. ``make handoff-lp-eco`` then writes
``build/lp/handoff_lp_eco/musca_top_lp_eco`` with release 1.3's list of top
files from the ECO's database (the top's files listed under Release 1.0) and
a manifest whose digests leave out dates
(``runs/handoff_lp_eco_manifest.rst``). The tile is release 1.3's (``make
handoff-lp``).

Release 1.3: the low-power build
--------------------------------

Release 1.3 is release 1.1's design implemented again at the same
1,105.92 MHz for less power. Its configurations are
``signoff/musca_tile_lp.toml`` and ``signoff/musca_top_lp.toml``, each with
the locked limits of its own name, design files at 904.2 ps, a build folder
of its own (``build/lp``, ``GRADE=lp``) and a ``[frozen]`` table that starts
from release 1.1's final layout of its level. The tile is built from
``rtl/`` and the top from release 1.1's patched copy, and no RTL or
testbench changes. Sixteen tiles were three quarters of the top's 231.8 mW,
so the power was recovered in the tile, by the implementation alone. Each
lever and attempt is in ``runs/musca_lp.rst``, and the release build in
``runs/release_1.3.rst``.

What changed, and why:

* Clock gates inferred by synthesis, the largest lever. Every load enable of
  at least four register bits became a kit clock gate, at most 32 bits
  behind one (66 gates for 1,307 of 2,719 bits), behind the tile's root gate,
  with ``scan_en`` on their test enables. Four bits pay for a gate more than
  twice (a gated bit saved 0.88 uW on average, a gate drew about 1.4 uW).
  The placed netlist is proved equal to the RTL with synthesis's hints, and a
  gate held shut makes that proof fail (a release fault).
* A leaner tile tree: leaf groups of up to 64 registers within 100 um, a
  skew limit of 60 ps against the 80 ps cap and no buffer above BUFx8, which
  built 65 buffers on seven levels (176 in release 1.1).
* The tile's link and reset budgets, derived at 904.2 ps from the measured
  hop (``link_in`` -30 / 420 ps, ``link_out`` 0 / 500 ps, ``rst_n`` 0 /
  380 ps), which took the link guard cells from 1,302 to 627.
* Power recovery after the tree, and placement at a density of 0.75, which
  shortened the lanes' wires.
* A new tile outline. The levers took the routed utilization to 54.0% in
  release 1.1's outline, under the band of 55% to 61%, so the tile is now
  59.562 x 88.29 um (58% target, 1.5:1, 56.5% routed), with the same ports
  in the same order and the link pins on matched tracks five tracks apart.
  The top keeps its outline, every pin (its abstract is byte for byte
  release 1.1's), the SRAM places and the channel width. The array is packed
  from the control column, and the 13.4 um that the tiles freed stay empty
  at the east end.
* The top is release 1.1's patched RTL laid out again around the new tiles,
  with port buffers on every data input. Its own cells draw less than
  release 1.1's, with fewer hold delay cells.

The power by group compares release 1.1's levels in the release 1.2 build of
85ca475 with the low-power build of commit 6ae0ef4, whose figures the release
1.3 build of 42b6590 repeated to the last digit (``runs/musca_lp.rst``).

====================================  ===========  ===========  ======
figure (mW)                           release 1.1  release 1.3  change
====================================  ===========  ===========  ======
tile, its own workload                10.896       8.997        -17.4%
tile, clock                           1.737        1.240        -28.6%
tile, sequential                      4.549        3.480        -23.5%
tile, combinational                   4.610        4.277        -7.2%
tile, internal                        6.558        5.155        -21.4%
tile, switching                       4.310        3.805        -11.7%
tile, leakage                         0.028        0.037        +0.009
sixteen tiles, top's workload, flat   250.32       221.77       -11.4%
top, TT workload                      231.83       201.14       -13.2%
top's own cells                       8.571        8.292        -3.3%
====================================  ===========  ===========  ======

The tile's 10% is met on both figures (*Design review*, finding L1). One is
sign-off's figure on the tile's own workload (goal 9.80 mW), and the other
the tiles' load power in the top's workload by the flat idle power check,
where the link toggles about nineteen times less. The top's goal is
214.3 mW.

Release 1.1's timing and checks below come from its release build
(``runs/release_1.1.rst``, ``runs/flat_timing_eco.txt``), and its tile's clock
and utilization from its levels rebuilt in the release 1.2 build
(``runs/release_1.2.rst``, ``runs/musca_lp.rst``). Release 1.3's come from its
release build (``runs/release_1.3.rst``).

=========================================  ===============  ===============
figure                                     release 1.1      release 1.3
=========================================  ===============  ===============
tile setup at SS, hold at FF               +40.8, +13.8 ps  +36.6, +11.3 ps
tile utilization, routed                   57.2%            56.5%
tile SLVT share                            9.7%             14.1%
tile IR drop                               0.273%           0.267%
tile clock latency and skew, SS            156.5, 11.2 ps   175.9, 20.9 ps
tile clock slew at a register, TT          not listed       51.2 ps (60)
top setup at SS, hold at FF                +57.4, +10.8 ps  +46.3, +13.4 ps
top port register skew                     26.0 ps          14.6 ps
top IR drop                                1.196%           1.087%
top SLVT share                             10.0%            3.7%
skew across the hierarchy, SS              64.7 ps          71.6 ps
insertion to a tile flop, SS               370.3 ps         401.1 ps
views against flat                         11.7 ps          11.3 ps
idle power of the engine                   1.32%            1.42%
link latency                               17 cycles        17 cycles
=========================================  ===============  ===============

The flat timing of release 1.3's hops is in the table of Release 1.4. The grid
check of the placed top (``make check-grid``) read 0.87% in the low-power
build of 6ae0ef4 (``runs/musca_lp.rst``), an estimate against sign-off's 1.09%
on the routed top.

.. image:: images/musca_top_lp.png
   :alt: routed musca_top of the low-power build

The low-power build's routed top (``make doc-pictures-lp``). The release 1.3
build of commit 42b6590 made the same picture, byte for byte: release 1.1's
outline, SRAM places and pins, the smaller tiles packed from the control
column and the freed length at the east end.

Verdicts of the release 1.3 build (a fresh clone of commit 4ab6853,
fast-forwarded to 42b6590 before any low-power sign-off):

* ``make signoff-lp``: exit 0 in 24 min. ``musca_tile_lp`` SIGNOFF PASS (30
  checks), and ``musca_top_lp`` SIGNOFF OPEN, 30 checks passed, open only on
  its mutant tally. Every own check passed on the low-power build.
* ``signoff run --release``: ``musca_tile_lp`` SIGNOFF PASS (31 checks, its
  six release faults caught), and ``musca_top_lp`` SIGNOFF FAIL on its mutant
  tally alone (31 checks passed, its eleven release faults caught).
* ``make signoff`` (releases 1.0 and 1.1) exit 0 in 43 min and ``make
  signoff-g1229`` exit 0 in 22 min, with their earlier verdicts. Their
  hand-offs equal those built from commits f9ce936 and 85ca475 in checkouts
  of their own, 24 of 24 files each, SPEF files but for the extractor's date
  line, GDS digests with dates zeroed (as under Release 1.1 and Release
  1.2).
* CI (``.ci/run``) on a clean clone with an empty HOME: exit 0 in 17.9
  minutes at commit 4ab6853 while the release build ran beside it, and in
  14.6 minutes at commit 868b890. For release 1.3 it runs the low-power
  tile's synthesis and placement, the proof of the placed tile with
  synthesis's hints, and the early checks of the placed tile and of the top's
  synthesis against the committed tile views. The low-power whole runs, own
  checks and release runs are not in CI.

What stays open:

* ``musca_top_lp:mutants:all``: 25 of 30 against 26, the same five survivors
  as release 1.1's top on the same RTL, a "tool:" row in
  ``signoff/pending``. So the low-power top is not signed off, and its tile
  is.
* The flat figure rests on the timer's activity. With the tiles' root gates
  tied open, a development run of the flat check read 199.3 mW for the
  tiles' load power against 221.8 mW as built, which cannot be so on
  silicon, so the timer gives a clock gate whose enable switches more
  activity than one held open. No record in ``runs/`` keeps that run.
  Release 1.1's figure came from the same check, so the 11.4% compares like
  with like, but both lean high.
* With the inferred gates shut in idle, the root gate held open alone left
  idle power at 13.3% of full load, under the 15% limit, so the idle power
  check no longer sees a stuck root gate in this build. Its release fault
  therefore opens every gate of the tile, which fails the check at 18.1%.
  Both figures are those of the runs behind commit 42b6590, which changed
  the fault.
* Thin margins: the tile's clock slew, 51.2 ps against 60 ps (smaller tree
  buffers), the turnaround's hold, +45.6 ps at FF, the tile's hold,
  +11.3 ps, and utilization, 56.5% against the 58% target (band 55% to 61%).
* Savings that need an RTL change, estimated and not made
  (``runs/musca_lp.rst``). A clock gate in front of each SRAM, opened by its
  enable, would save about 23 mW by the kit's SRAM model, which charges every
  clock edge (release 1.4 made it). An enable on the link stage for empty
  slots would save about 0.4 mW a tile on the chip's traffic. Operand
  isolation of the lanes saves nothing in the load windows.

``make signoff-lp`` builds release 1.1's tile and ECO top (the frozen
tables' start) and both low-power levels from their sources, and runs the
whole sign-off of both configurations, the project's own checks (``make
grade-checks equiv-tile reset-gates GRADE=lp``) and the power tables (``make
power-tables GRADE=lp``, in ``build/lp/power``). ``make handoff-lp`` then
writes ``build/lp/handoff`` with its manifest: the files listed under
Release 1.0, in folders ``musca_tile_lp`` and ``musca_top_lp``, the top's
LEF byte for byte release 1.1's. ``make update-views-lp`` copies the tile's
views into ``views/musca_tile_lp``, which sign-off holds equal to the built
ones.

Release 1.2: the 1,228.8 MHz grade
----------------------------------

Release 1.2 adds a speed grade, ``g1229``: release 1.1's design implemented
again for ``clk`` at 1,228.8 MHz (813.8 ps, ten times the carrier rate), for
a chip that needs the same engine in the same place of its floorplan. A
report takes the same 19,474 cycles, 15.85 us in place of 17.61 us. No RTL
or testbench changes. The tile is built from ``rtl/`` and the top from
release 1.1's patched copy, so the grade carries the CQI back-off. Its
sign-off configurations are ``signoff/musca_tile_g1229.toml`` and
``signoff/musca_top_g1229.toml``, each with the locked limits of its own
name, a design file at 813.8 ps, a build folder of its own
(``build/g1229``) and a ``[frozen]`` table that keeps release 1.1's ports,
pins, pin order and outline. The development is recorded in
``runs/musca_g1229.rst`` and the release build in ``runs/release_1.2.rst``.

What changed, and why:

* The tile's link and reset budgets. Release 1.1's were never tight: at
  813.8 ps a tile could use 587 ps behind ``link_in`` and 477 ps ahead of
  ``link_out`` and still pass its own sign-off, while a hop has 786.8 ps in
  all. The grade's come from the measured composition of release 1.1's flat
  hop and reset path (``link_in`` -30 / 340 ps, ``link_out`` 0 / 490 ps,
  ``rst_n`` 0 / 380 ps), so that a tile meeting them makes a hop that meets
  813.8 ps. The derivation is in *Tile constraints*, section The 1,228.8 MHz
  grade. The smaller hold budget also removed up to 325 ps of delay cells
  from the tile's ``link_in`` paths at SS.
* Synthesis for the new period. The tile's worst paths, the lane multiply
  into the accumulators (+40.0 ps at 904.2 ps, -50 ps had the layout been
  kept), came out at +40.9 ps at 813.8 ps in the flow's extraction, with
  15.5% SLVT cells against the 32% ceiling (release 1.1: 9.7%).
* The top's pins are placed from release 1.1's abstract, since the pin placer
  had moved 195 of the 246 for the grade's netlist. The top's register tree
  has no skew on purpose. At 813.8 ps the builder had spent its limit on
  timing, put the top's registers 80 ps after the tiles' flops and crowded
  the turnaround strip with hold cells until the global route overflowed.
  The placement density is 0.70, because at 0.75 one gcell edge between the
  SRAM banks ran a track over. The turnaround's gate may move up four levels,
  and the tree script resizes a builder's buffer that the SRAM moves load,
  the mend that release 1.1 made by its ECO.
* Every check of the project's own takes the period from the configuration
  that it checks, and the idle power check runs the workload at the design
  file's clock.

The release 1.2 build of commit 85ca475 gives these figures, beside release
1.1's from the release 1.1 build of f9ce936 (``runs/release_1.1.rst``,
``runs/flat_timing_eco.txt``), with the tile's clock insertion and
utilization of release 1.1 from ``runs/release_1.2.rst`` and
``runs/musca_g1229.rst``:

=======================================  ==============  ==============  ==========
figure                                   release 1.1     grade g1229     limit
=======================================  ==============  ==============  ==========
clk period                               904.2 ps        813.8 ps
tile: setup at SS, hold at FF            +40.8, +13.8    +40.4, +12.8    0, 0
tile: SLVT share of cells                9.7%            15.5%           32%
tile: utilization, routed                57.2%           57.2%           58% +- 3
tile: clock insertion and skew, SS       156.5, 11.2     157.6, 10.6     350, 80
tile: static IR drop                     0.27%           0.29%           0.5%
tile: power, its own workload            10.9 mW         12.1 mW
top: setup at SS, hold at FF             +57.4, +10.8    +58.4, +11.3    0, 0
top: port register skew, SS              26.0 ps         20.9 ps         45.2, 40.7
top: static IR drop                      1.20%           1.33%           1.5%
top: power, TT workload                  231.8 mW        255.1 mW
flat: link hop, setup and hold           +65.4, +188.7   +189.0, +85.8   0, 0
flat: turnaround, setup and hold         +72.0, +53.4    +83.5, +48.3    0, 0
flat: head to tile 0, setup and hold     +82.2, +160.4   +253.7, +70.2   0, 0
flat: reset, setup and hold              +243.2, +103.8  +251.8, +54.3   0, 0
flat: skew across the hierarchy, SS      64.7 ps         62.0 ps         100 ps
flat: insertion to a tile flop, SS       370.3 ps        367.8 ps        595 ps
views against flat                       11.7 ps         17.4 ps         20 ps
idle power of the engine                 1.32%           1.30%           15%
top: SLVT share of cells                 10.0%           9.4%            32%
=======================================  ==============  ==============  ==========

Slack and skew are in ps, flat setup at SS and flat hold at FF. The workload
of the power check ran at the design file's clock, and the bench printed
``clk 0.8138 ns`` for the grade. Power rose 10.0% with the clock, against the
11% that the plan foresaw.

.. image:: images/musca_top_g1229.png
   :alt: routed musca_top of the 1,228.8 MHz grade

The grade's routed top, from the release 1.2 build of commit 85ca475 (``make
doc-pictures-g1229``): the same outline, SRAM places, tile array and pins as
release 1.1's, with the control column's logic spread wider (placement
density 0.70).

Verdicts of the release 1.2 build (a fresh clone of commit 85ca475):

* ``make signoff-g1229``: exit 0 in 38 min. ``musca_tile_g1229`` SIGNOFF
  PASS (30 checks), and ``musca_top_g1229`` SIGNOFF OPEN, 30 checks passed,
  open only on its mutant tally. Every own check passed on the grade.
* ``make handoff-g1229``: 24 files with their manifest
  (``runs/handoff_g1229_manifest.rst``). The grade tile's and top's LEF are
  byte for byte release 1.1's, and the GDS digests with dates zeroed are
  61cb0565... (tile) and 10b7b993... (top).
* ``signoff run --release``: ``musca_tile_g1229`` SIGNOFF PASS (31 checks,
  its four release faults caught), and ``musca_top_g1229`` SIGNOFF FAIL on
  its mutant tally alone (31 checks passed, its eleven release faults
  caught).
* ``make signoff`` (releases 1.0 and 1.1, as before): exit 0 in 50 min, with
  release 1.1's verdicts and figures. ``make handoff`` of release 1.1: its
  netlists, Liberty, LEF and constraints are byte for byte those of a
  hand-off built from commit f9ce936 in a checkout of its own, its SPEF files
  differ only in the extractor's date line and its GDS files only in the
  stream's dates (digests as under Release 1.1).
* CI (``.ci/run``) on a clean clone with an empty HOME: exit 0 in 18.5
  minutes at commit 2583ba9 while the release build ran beside it, and in
  13.7 minutes at commit 18b2dbf.

What stays open:

* ``musca_top_g1229:mutants:all``: 25 of 30 against 26, the same five
  survivors as release 1.1's top on the same RTL, a "tool:" row in
  ``signoff/pending`` (see Release 1.1). So the grade's top is not signed
  off, and its tile is.
* No path needs an RTL change: every class of the plan's table closed at
  813.8 ps by synthesis, budgets, placement and the clock tree.
* Thinnest margins of the grade: the views against flat timing, 17.4 ps
  against 20 ps, the turnaround's hold, +48.3 ps at FF, the top's IR drop,
  1.33% against 1.5%, and the top's hold, +11.3 ps at FF.
* The grid check of the placed top (``make check-grid``, 0.70% on the
  grade's first placement) is an estimate with the top's cells at the
  timer's default activity. On routed tops it read 1.56% and 1.05% where
  sign-off read 1.20% and 1.33%, so it only flags a grid at risk. No strap
  was added, and sign-off's 1.33% on the routed grade is the figure.

``make signoff-g1229`` builds release 1.1's tile and ECO top (the frozen
tables' start) and both grade levels from their sources, and runs the whole
sign-off of both grade configurations and the project's own checks on the
grade (``make grade-checks GRADE=g1229``). ``make handoff-g1229`` then writes
the grade's hand-off to ``build/g1229/handoff`` with its manifest: the files
listed under Release 1.0, in folders ``musca_tile_g1229`` and
``musca_top_g1229``. ``make short-paths`` lists every setup endpoint under
90.4 ps at SS by class, as read on release 1.1 before the grade
(``runs/release_1.1_short_paths.rst``) and on the grade's routed levels
(``runs/g1229_short_paths.rst``). Any target of the flow builds the grade with
``GRADE=g1229`` on make's command line. Without ``GRADE`` every constraint and
setting takes release 1.1's value. CI builds the grade tile through placement
with sign-off's early checks, and synthesizes the grade's top against the
committed grade tile views (``views/musca_tile_g1229``) with the early checks
on that netlist. The grade's RTL and testbench are release 1.1's, which CI
checks through the ECO's configuration.

Release 1.1: the CQI back-off
-----------------------------

Release 1.1 adds a back-off on the reported CQI. Register ``CQI_BACKOFF`` at
0x7 holds a signed back-off in half-dB steps, and every subband and wideband
CQI counts the thresholds that ``sat_8(SINR - BACKOFF)`` meets. The modem's
outer loop uses it to meet its block error target where the model's SINR is
optimistic. At back-off 0 every report equals release 1.0's, bit for bit, and
ID bits [7:4] read 1, the design's revision. The back-off is shadowed twice
with the thresholds, and the saturated value has a pipeline stage of its own,
so the CQIs come one cycle later than in release 1.0 (*Musca-CQI
specification*, section Release 1.1).

The change came after the layout was finished, so it went into release 1.0's
routed top as a functional ECO, and the tiles were not touched. Release 1.0's
RTL and scripts are as they were, and make rebuilds its database. The RTL,
model, case generator, cases and testbench changes are patches in ``eco/``
that ``make eco-source`` applies to a copy. The ECO stage
(``flow/musca_top_eco/``) compares the patched RTL's synthesis with release
1.0's by function, copies the changed registers' cones into the routed top,
sweeps the gates that the old cones leave driving nothing, hangs each new
register on its own copy's gated clock leaf, stitches the new scan flops into
chain 13, places the new cells in free sites with every other cell locked,
routes only the changed nets, and mends setup and hold only on the paths it
reached. The ECO has its own sign-off configuration,
``signoff/musca_top_eco.toml``, with the top's locked limits, a ``[frozen]``
table that keeps ports, pins, pin order, outline, placement and clock tree,
and goals on its size. The ECO's development is recorded in
``runs/musca_top_eco.rst`` and the release build in ``runs/release_1.1.rst``.

=========================  ============================================
ECO size                   release 1.1 build (commit f9ce936)
=========================  ============================================
cells added                381 (34 registers, 269 cone cells, 23
                           repair buffers, 55 hold delay cells)
cells removed              261 (gates of the replaced cones)
cells resized, moved       1 (one clock buffer), none moved
nets re-routed             1,285 (sign-off's count, neighbours that
                           the router moved included)
wire length                373,845 to 380,145 um (+1.7%)
=========================  ============================================

=======================  ===============  ===============
figure                   release 1.0 top  release 1.1 top
=======================  ===============  ===============
setup, SS                +57.4 ps         +57.4 ps
hold, FF                 +11.4 ps         +10.8 ps
port register skew, SS   34.2 ps          26.0 ps
clock skew, SS           66.5 ps          58.4 ps
IR drop                  1.196%           1.196%
power (TT workload)      231.8 mW         231.8 mW
synthesized cells        16,596           16,680
=======================  ===============  ===============

Both tops come from the whole runs of ``make signoff`` in the release 1.1
build. The review of release 1.0 also traced the rise of the top's port
register skew, from 15.0 ps to 34.2 ps, when the top was rebuilt on new tile
views (*Design review*, finding H1). Twenty-nine free-running ingress control
registers sit on three clock leaves under one buffer whose parent also
carries five SRAM clock buffers, which the tree step had moved up after the
builder sized it. The ECO resizes that buffer in place, which brings the
skew to 26.0 ps against 45.2 ps.

.. image:: images/musca_top_eco.png
   :alt: routed musca_top of release 1.1, after the ECO

The routed top of release 1.1 after the ECO, from the release 1.1 build of
commit f9ce936. The ECO's cells lie in the control column's north-west, and
the cell maps ``doc/images/eco_area_before.png`` and
``doc/images/eco_area_after.png`` show the cells it removed and added.

Verdicts of the release 1.1 build (a fresh clone of commit f9ce936):

* ``musca_tile`` is signed off: SIGNOFF PASS (29 checks) in ``make signoff``,
  and SIGNOFF PASS (30 checks, its four release faults caught) in its
  release run. Its GDS, LEF and Liberty are release 1.0's.
* ``musca_top_eco``, the top of release 1.1, is not signed off. Its whole run
  in ``make signoff`` passed 30 checks (among them the frozen table,
  equivalence with the patched RTL's synthesis, the rtl check against the
  patched RTL, gate-level simulation of the eleven ECO bench runs, slack in
  both modes at every corner, DRC, LVS, IR drop and the ECO's goals) and
  ends SIGNOFF OPEN on one item, its mutant tally, 25 of 30 against 26. Its
  release run, which allows nothing open, ends SIGNOFF FAIL on that item
  alone, with 31 checks passed and its ten release faults caught, among them
  a one-bit error of the saturation in the RTL patch that both equivalence
  checks caught.
* ``musca_top``, release 1.0's top rebuilt by make as the ECO's start, ends
  SIGNOFF OPEN on the same item, as in release 1.0.
* Every check of the project's own passes on both tops, among them the scan
  shift through all 17 chains of the ECO's top (chain 13 now 3,043 flops),
  flat timing (skew across the hierarchy 64.7 ps), the views against flat
  timing (11.7 ps), idle power (1.32%, top 13.35%, tiles 0.64%) and link
  latency (17 cycles).

What stays open is the mutant tally of both tops, with the same five
survivors in each. Two of them are of the classes that the sign-off command
replaces by its own analysis, which stays undecided on the sixteen-tile
design, so each top's row in ``signoff/pending`` starts with "tool:". Both
rows were tried again with the sign-off command's version 1.6d in the release
1.1 build: the same survivors, the analysis again undecided under its limit of
58 s of processor time. Two checks of our own stand in for them (``make
survivors``), and both pass. The thinnest margins are the top's IR drop,
1.20% against its share of 1.5%, and the ECO's worst hold, +10.8 ps at FF.

``make handoff`` writes the files listed under Release 1.0 for ``musca_tile``
and ``musca_top``, with the top's from the ECO's layout. The tile's LEF and
Liberty are release 1.0's. Their checksums equal those of the copies committed
in ``views/musca_tile/`` at release 1.0, and the LEF's and the SS view's also
those that release 1.0's record lists. A GDS file's checksum changes with the
stream's dates, so the tile's GDS is compared by its digest with the dates
zeroed, ae0fc64e..., which an earlier build of the same sources and release
1.0's tile GDS beside it also gave. Release 1.0's hand-off folder was no
longer on the machine, so the tile's GDS, netlists, SPEF and constraints were
not compared with release 1.0's again. The ECO top's GDS digest is
c24cd99f..., and release 1.0's top, rebuilt as the ECO's start, gives
49b092ed..., release 1.0's own. The top's GDS, netlists, parasitics, Liberty
views and constraints are new. Its LEF, written again from the ECO's layout,
is byte for byte release 1.0's, since the ECO kept pins, outline and
obstructions. ``views/musca_tile`` and ``views/musca_top`` hold release 1.0's
views.

Release 1.1 is built on main. ``make signoff`` builds both levels of release
1.0 from their RTL, then the ECO on that top, and signs off all three
configurations, and ``make handoff`` collects release 1.1. CI writes the
patched copy (``make eco-source``), runs the lock, design, bench and coverage
checks of ``signoff/musca_top_eco.toml`` on it, and the early checks on the
patched RTL's synthesis. The ECO stage and the rest of the ECO's sign-off
(frozen table, equivalence and rtl, gate-level simulation, mutants, timing,
layout, DRC, LVS, IR drop, goals and record) and its own checks run only in
``make signoff``.

Release 1.0
-----------

Release 1.0 is commit 6160c92. The RTL is frozen at commit a374f42, with six
pair-metric lanes a tile, and the outlines with it: the tile is 61.236 x
90.72 um and the top 657.126 x 212.22 um (3.10:1). Both outlines are goals on
the die area in the locked limits. The design is 305,924 synthesized cells,
sixteen tiles of 18,083 and 16,596 in the top (*Musca-CQI specification*,
section Size).

A fresh checkout of 6160c92 with an empty ``build/`` ran ``make signoff``
(both levels from RTL to GDS, their whole sign-off runs and the project's own
checks) in 55 minutes, then ``make handoff``, then the sign-off command's
release runs of both levels (``runs/release_1.0.rst``).

**musca_tile is signed off**: SIGNOFF PASS with 29 checks passed in the whole
run of ``make signoff``, and SIGNOFF PASS with 30 checks passed in its release
run, which also planted the tile's four release faults and saw each own check
fail on its own (faults 4 of 4).

**musca_top is not signed off.** Its whole run passed 30 checks, DRC, LVS,
equivalence, gate-level simulation, port skew, slack in both modes at every
corner, the IR drop and the views held equal among them, and ends SIGNOFF
OPEN on one item. Its release run, which allows nothing open, ends SIGNOFF
FAIL on that same item, with 31 checks passed and all eight of the top's
release faults caught:

* ``mutants``: 25 of 30 caught against a bar of 26 (control logic 18 of 20).
  The five survivors change nothing that a testbench may see at the ports.
  Two of them are of the classes that the command replaces by its own
  analysis, which ends undecided on the sixteen-tile design at every
  ``patience`` tried, 4, 16 and 64, because the setting did not reach its
  limits (``runs/musca_top_mutant_patience.rst``). The row in
  ``signoff/pending`` starts with "tool:" and gives that evidence. Two checks
  of our own stand in for those two survivors (``make survivors``), and both
  pass. The other three need inputs the specification rules out or a
  testbench that reaches inside the design (*Design review*, section Mutant
  survivors).

Every check of the project's own passes on the release build. Top timing on
the tile's views agrees with flat timing within 11.7 ps against 20 ps
(*Views against flat timing*). The thinnest margins of the release build are
the top's port register skew, 34.2 ps against 45.2 ps at SS, and the top's
static IR drop, 1.20% against its share of 1.5%. The port register skew was
15.0 ps in the build of commit 913721f, before the top was rebuilt on the new
tile views. Its cause was traced for release 1.1 and mended in the ECO.

``make handoff`` (at commit 6160c92 for release 1.0, on main for release 1.1)
collects these files for each level (``musca_tile`` and ``musca_top``) in
``build/handoff/LEVEL/``, with a generated ``MANIFEST.rst`` that gives each
file's make target, commit and checksum. Every later hand-off holds the same
files for each level that it hands off.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - routed layout, the top's with the tiles merged
   * - ``LEVEL.lef``
     - LEF abstract
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Liberty timing views, one corner a session
   * - ``LEVEL.v``, ``LEVEL_logic.v``
     - final netlist, with and without the physical-only cells
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics that sign-off timed
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode

The LEF and Liberty of both levels are also committed in ``views/``, and
sign-off holds them equal to each build's. The *Integration notes* say what
the chip must connect, power, clock and time, and what the views leave out.
Release 1.0 alone is ``make tile top`` on main, and its own hand-off is built
by checking out commit 6160c92 and running ``make signoff`` and ``make
handoff`` there.
