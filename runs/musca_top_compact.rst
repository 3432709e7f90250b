Release 1.5: the compact top
============================

Release 1.5 lays out release 1.4's synthesized netlist (the twice-patched
RTL, 16,702 cells) again in an outline derived from release 1.3's low-power
tile (``make compact``, ``build/lp/musca_top_compact``). The tile is release
1.3's. This record covers the development build in ``build/`` at 8 threads,
commits cfcf6bd to a0ae4b6. The layout scripts did not change after
cfcf6bd's settings, and the sign-off figures are from the whole run with
``--record`` at commit 58b6971 (the run that wrote ``runs/signoff.csv``).

Outline and pins
----------------

The floorplan stage printed::

    floorplan: die 643.734 x 207.360 um, core 641.574 x 205.200 um, aspect 3.10
    floorplan: tile 59.562 x 88.290 um at a pitch of 67.584 um, array 532.650 x 184.580 um, column 96.880 um

and the pin stage::

    pins: curve store bottom at 76.992 um, west pins down 4.896 um (102 M4 tracks)
    pins: clk from x 371.004 to 364.332 um
    pins: scan_en from x 371.964 to 365.292 um
    pins: 244 pins placed from views/musca_top/musca_top.lef

=======================  ========================  ========================
figure                   release 1.4               release 1.5
=======================  ========================  ========================
die                      657.126 x 212.22 um       643.734 x 207.36 um
die area                 139,455.3 um2             133,484.7 um2 (goal at
                                                   most 133,600)
aspect                   3.10                      3.10
curve store bottom       81.888 um                 76.992 um
west pins                51.564 to 79.788 um       4.896 um lower
north pins               y = 212.22 um             y = 207.36 um, same x
``clk``, ``scan_en`` x   371.004, 371.964 um       364.332, 365.292 um
M7 supply straps         122 of each net           119 of each net
=======================  ========================  ========================

``make check-compact-pins`` passed::

    compact pins: reads build/lp/musca_top_compact/views/musca_top.lef; die 643.734 x 207.360 um of build/lp/musca_top_compact/6_final.def
    FIGURE west_pin_shift_um 4.896
    FIGURE clk_x_um 364.332
    FIGURE vdd_straps 119
    lef_pins: pass, every pin where the derived outline puts it

It failed, as it must, on the abstract with ``cfg_ack`` moved up one track
and on one with ``est_data[0]`` moved one track (``lef_pins: 1 faults``).

Global routing in the shorter core
----------------------------------

The first build kept release 1.3's settings. Placement reached +34.4 ps and
the tree +20.2 ps, but global routing ended with 1 gcell edge one track over
the held-back capacity before repair and 3 after it, and the route stage
stopped, as it must before detailed routing. The congestion report put every
edge in the channel between the second and third estimate stacks (x 61 to
71 um, y 88 to 114 um), on M3, where ``GRT-9011`` read 116% of what detailed
routing can fill (release 1.3: 114% at the same spot, routed clean). The nets
there are the write data of both banks and the read data to the Gram unit,
carried by chains of repair buffers and hold delay cells up the channel. The
channel holds release 1.3's logic in a core 4.86 um shorter: 501 to 658 cells
per 10 x 20 um bin at y 100 to 160 um, against 435 to 588 in release 1.3.

Each trial started from the same synthesized netlist:

=======================================  ============================  =================
trial                                    global route after repair     placement, tree
=======================================  ============================  =================
release 1.3's settings                   3 edges 1 track over          +34.4, +20.2 ps
M3 held back 12%                         1 edge over                   +34.4, +20.2 ps
M3 held back 10%                         2 edges over                  +34.4, +20.2 ps
placer's routability aim 0.9, M3 12%     1 edge over                   +52.2, +27.3 ps
target density 0.70, M3 12%              1 edge over                   +58.0, +24.4 ps
target density 0.65, M3 15%              5 edges over                  +45.6, +23.8 ps
target density 0.65, M3 12%              none, detailed route clean    +45.6, +23.8 ps
target density 0.70, M3 10%              none, detailed route clean    +58.0, +24.4 ps
=======================================  ============================  =================

The last two both routed. The build keeps target density 0.70 with M3 held
back 10%, as M5 to M7 are, because its tree put the SRAMs within -18.2 to
+7.3 ps of the registers' mean and the port registers within -7.8 to +9.2 ps
of theirs, where the other left four SRAMs 33 to 43 ps early and the port
registers spread to +22.6 ps. The tightest spot then read 117% and detailed
routing ended with 0 violations.

Clock tree and the SRAM gates
-----------------------------

The builder's tree in the shorter core is deeper than release 1.3's (paths
of 13 to 15 buffers against 10 to 12, in the first build), and the registers'
mean arrival at the tree stage was 419.1 ps against release 1.3's 394.7 ps.
The tile pins came at 236.8 to 238.5 ps (limit 245 ps). Each SRAM gate was
placed beside the leaf nearest its macro, moved up the tree by release 1.3's
rule while its macro was more than 15 ps late, and three builder buffers
that the moves gave gates to drive became BUFx12f::

    cts: u_curve_ram.u_macro clocked -16.8 ps from the registers' mean of 419.1 ps
    cts: u_est_ram\[3\].u_sram.u_macro clocked -18.2 ps from the registers' mean of 419.1 ps
    cts: u_est_ram\[5\].u_sram.u_macro clocked +7.3 ps from the registers' mean of 419.1 ps
    cts: balanced, 518 clk port registers from -7.8 to +9.2 ps of their mean of 420.2 ps

Each macro's clock arrival at SS against the registers' mean, from the SRAM
timing listing on sign-off's parasitics (mean 362.9 ps at SS and 223.8 ps at
FF, ``make sram-timing-compact``), against release 1.4's:

===============================  ================  ============  ============
macro                            release 1.4, SS   SS to mean    FF to mean
===============================  ================  ============  ============
``u_curve_ram.u_macro``          326.6 ps          -20.5 ps      -6.4 ps
``u_est_ram[0].u_sram.u_macro``  338.8 ps          -18.0 ps      -3.5 ps
``u_est_ram[1].u_sram.u_macro``  331.1 ps          -14.1 ps      +9.3 ps
``u_est_ram[2].u_sram.u_macro``  327.4 ps          -16.7 ps      +6.4 ps
``u_est_ram[3].u_sram.u_macro``  338.4 ps          -23.6 ps      -9.1 ps
``u_est_ram[4].u_sram.u_macro``  359.2 ps          -8.7 ps       -3.6 ps
``u_est_ram[5].u_sram.u_macro``  357.7 ps          -4.4 ps       -1.0 ps
``u_result_ram.u_macro``         336.9 ps          -16.9 ps      -1.0 ps
===============================  ================  ============  ============

Every macro is clocked within 15 ps after the registers' mean, and at most
23.6 ps before it. Release 1.4's two late macros have no counterpart here,
since each gate stands at its tree place from the start.

Enables
-------

Placement timed each gate's clock pin 40 ps ahead of the ideal clock (a probe
showed that a pin's ideal latency also reaches the macro beyond it, so the
macros are held at zero). The worst setup and hold of each gate's enable, by
stage, on the flow's placement estimates (``reports/*_enables.rpt``; the
placement stage has SS alone), then on sign-off's parasitics in both modes
(the SRAM timing listing, func; shift has 9 us more setup and the same hold):

=========================  =========  =========  =========  =========  ==============  ==============
gate of                    placed SS  tree SS    routed SS  final SS   signed, SS      signed, FF
                           setup      / FF hold  / FF hold  / FF hold  setup           hold
=========================  =========  =========  =========  =========  ==============  ==============
``u_curve_ram``            +198.3     +155.6     +156.5     +155.6     +181.4          +181.5
                                      / +185.7   / +185.1   / +185.3
``u_est_ram[0]``           +225.8     +218.0     +244.3     +239.5     +252.3          +186.1
                                      / +196.9   / +190.8   / +192.6
``u_est_ram[1]``           +225.9     +182.3     +215.4     +213.9     +226.6          +192.1
                                      / +204.2   / +201.8   / +200.8
``u_est_ram[2]``           +355.8     +332.9     +357.7     +355.4     +368.6          +121.0
                                      / +125.5   / +129.5   / +129.4
``u_est_ram[3]``           +298.9     +194.9     +220.8     +219.8     +225.4          +171.1
                                      / +179.3   / +172.6   / +174.2
``u_est_ram[4]``           +354.7     +261.9     +290.2     +288.6     +296.1          +142.9
                                      / +155.3   / +145.6   / +148.1
``u_est_ram[5]``           +355.9     +320.1     +327.7     +328.6     +333.2          +160.6
                                      / +167.4   / +162.4   / +162.8
``u_result_ram``           +402.9     +284.8     +306.7     +301.8     +315.6          +144.6
                                      / +153.1   / +144.2   / +148.7
=========================  =========  =========  =========  =========  ==============  ==============

No enable came near a miss, so no mend of the ce logic was needed. The
curve store's enable, +13.4 ps in release 1.4, keeps +181.4 ps, because its
logic was placed for the gate's place and lead.

Sign-off and own checks
-----------------------

The whole run (``signoff run signoff/musca_top_compact.toml --record``)
ended SIGNOFF OPEN with 29 checks passed, open on the mutant tally alone
(25 of 30, the pending row ``musca_top_compact:mutants:all``). Excerpt in
``runs/musca_top_compact_signoff.txt``.

===================================  ===================  ===============  ===============
figure                               limit                release 1.4      release 1.5
===================================  ===================  ===============  ===============
setup, SS, 5% OCV, 27 ps             slack 0              +13.4 ps         +39.3 ps
hold, FF, 8 ps                       slack 0              +6.8 ps          +12.0 ps
port register skew (sign-off)        45.2 ps              18.1 ps          13.5 ps
clock skew (sign-off)                                     54.4 ps          34.8 ps
static IR drop                       1.5%                 0.925%           0.756%
power, TT workload                   180.0 mW             177.743 mW       178.008 mW
wire length                                                                394,194 um
cells synthesized                                         16,702           16,702
insertion to a tile flop, flat SS    595 ps               401.1 ps         397.8 ps
tile clock pins, flat SS             245 ps               194.1 ps         191.3 ps
skew across the hierarchy, flat SS   100 ps               71.6 ps          51.6 ps
link hop, flat SS                    slack 0              +326.2 ps        +331.7 ps
turnaround, flat SS                  slack 0              +126.2 ps        +99.7 ps
head, tail, flat SS                  slack 0              +338.4, +209.3   +317.6, +213.1
views against flat                   20 ps                11.3 ps          11.3 ps
idle power                           15% of full load     1.35%            1.43%
SLVT share, top                      32%                  3.7%             4.2%
grid drop, placed estimate           1.5%                 (1.3) 0.87%      0.931%
link latency                         18 cycles            17               17
===================================  ===================  ===============  ===============

The turnaround keeps less setup than in release 1.4 (+99.7 against +126.2 ps),
because the register tree arrives later against the tiles' flops in the
shorter core. The flat hold figures are in ``runs/flat_timing_compact.txt``.

``make compact-checks`` passed every check. Each named what it read, for
example::

    flat timing: reads build/signoff/musca_top_compact/layout/final.v build/signoff/musca_top_compact/parasitics/SS.spef build/signoff/musca_tile_lp/layout/final.v; die 643.734 x 207.360 um of build/lp/musca_top_compact/6_final.def
    idle power: reads build/signoff/musca_top_compact/layout/final.v build/signoff/musca_top_compact/parasitics/TT.spef designs/musca_top_compact.json; die 643.734 x 207.360 um of build/lp/musca_top_compact/6_final.def
    tile current: reads build/signoff/musca_top_compact/ir build/lp/musca_top_compact/6_final.def; die 643.734 x 207.360 um of build/lp/musca_top_compact/6_final.def
    SRAM clock: reads build/signoff/musca_top_compact/layout/final.v designs/musca_top_compact.json; die 643.734 x 207.360 um of build/lp/musca_top_compact/6_final.def
    scan shift: reads build/lp/musca_top_compact/6_final.v build/lp/musca_tile/6_final.v; die 643.734 x 207.360 um of build/lp/musca_top_compact/6_final.def
    SRAM timing: reads build/lp/musca_top_compact/6_final.odb build/signoff/musca_top_compact/parasitics; die 643.734 x 207.360 um of build/lp/musca_top_compact/6_final.def

The utilization check judged the derived outline (``die 643.734 x 207.360
um, core 641.574 x 205.200 um, aspect 3.10``, channels 7.992 to 8.022 um),
the scan shift passed through both tile chains and all 17 top chains (two of
3,186 and 3,187 flops), the SRAM clock check found every macro clocked in
exactly its ce-high cycles (1,012, 211, 560 and 17 pulses), and the four-state
reset simulation and link latency (17 cycles) passed on the twice-patched RTL.

Power
-----

=====================================  ===========  ===========
figure (mW), TT workload               release 1.4  release 1.5
=====================================  ===========  ===========
top                                    177.743      178.008
tiles, each at its own sign-off power  143.947      143.947
SRAMs at 3 mW each                     24.000       24.000
SRAMs by Liberty                       1.709        1.707
top's own cells                        8.088        8.354
internal                               5.424        5.509
switching                              3.319        3.495
leakage                                1.053        1.057
clock group                            1.673        1.850
=====================================  ===========  ===========

By SRAM the macros draw 0.132 (curve), 0.290 to 0.291 (bank 0), 0.162 (bank
1) and 0.217 mW (result) by Liberty, as in release 1.4, and each gate 1.6 to
4.7 uW. The top's own cells draw 0.27 mW more, most of it in the deeper
register tree and the repair buffers of the column. These are estimates, as
in release 1.4, since they rest on the kit's SRAM model.

What failed or went unchecked
-----------------------------

* The mutant tally, 25 of 30 against 26, as on every top (pending row).
* The first build stopped at global routing, as recorded above.
* The SRAM gates' placement latency of -40 ps is a flat figure; the gates
  ended 34 to 49 ps ahead of their macros at SS.
* Sign-off's DRC deck ran on 273 of the die's 1,365 windows, as for the
  other tops; the ``--seed`` draws were not run.
* With ``TOP_DIR`` set to the compact folder, make warns that the compact
  rules override the top's rules of the same targets; the compact rules are
  the ones that run.
