Release 1.3: power recovery at 1,105.92 MHz
===========================================

The record of the low-power build (``GRADE=lp``): release 1.1's tile and top
implemented again at 904.2 ps for at least 10% less tile power, with the RTL
and the testbenches unchanged. Every figure below names the run that made it.
Runs are on this machine with sign-off's version 1.6d.

How each lever was measured
---------------------------

Each attempt is a routed tile from the flow (``make GRADE=lp final-tile``,
in a build folder of its own) and two figures on it:

* the tile's power on its own workload: ``signoff run
  signoff/musca_tile_lp.toml --only power,slack`` (TT, the workload
  ``test=workload,seed=1``, its load window), which also gives the groups,
  setup at SS and hold at FF;
* the tiles' load power in the top's workload: ``make check-idle-power``
  with release 1.1's routed ECO top and its flow extraction, and the
  attempt's routed tile and flow extraction, so that between two attempts
  only the tile changes. The check takes every register's activity from the
  RTL workload of the top and lets the timer carry it through the logic
  (signoff/checks/idle_power.sh).

The tile's workload drives random payloads onto ``link_in`` in every cycle,
while the chip's traffic toggles the link bits about nineteen times less
(Design review, finding L1), so a lever is credited by both figures, and the
10% is claimed on both.

Release 1.1 before any change
-----------------------------

Made by ``signoff/checks/power_breakdown.py`` from the sign-off runs of the
release 1.2 build (a fresh clone of commit 85ca475, ``runs/release_1.2.rst``),
whose release 1.1 tile and ECO top have release 1.1's GDS digests. The groups
are sign-off's; the units come from ``power/instances.tsv`` by instance
name. Link guard cells are the hold delay cells whose input comes from a
``link_in`` port through buffers and delay cells alone.

The tile, 10.896 mW on its own workload:

================  ======  =====
sign-off's group  mW      %
================  ======  =====
total             10.896  100.0
clock             1.737   15.9
sequential        4.549   41.7
combinational     4.610   42.3
internal          6.558   60.2
switching         4.310   39.6
leakage           0.028   0.3
================  ======  =====

==================================================  =====  ===========  ============  ==========  ========  =====
unit                                                cells  internal mW  switching mW  leakage mW  total mW  %
==================================================  =====  ===========  ============  ==========  ========  =====
lanes                                               7253   2.098        1.114         0.0136      3.226     29.6
clock tree buffers                                  176    0.630        1.095         0.0004      1.725     15.8
Gram unit                                           5340   1.310        0.246         0.0041      1.560     14.3
accumulators                                        3005   0.857        0.337         0.0036      1.198     11.0
link stage                                          434    0.699        0.142         0.0001      0.841     7.7
repair buffers                                      2265   0.159        0.662         0.0054      0.826     7.6
port buffers                                        708    0.165        0.380         0.0001      0.546     5.0
link guard cells                                    1302   0.185        0.135         0.0000      0.319     2.9
control                                             542    0.259        0.011         0.0001      0.270     2.5
tile's own level (reset register, root gate logic)  514    0.027        0.175         0.0001      0.202     1.9
subband sums                                        408    0.160        0.006         0.0001      0.167     1.5
clock gates                                         1      0.005        0.007         0.0001      0.012     0.1
other hold delay cells                              71     0.002        0.001         0.0000      0.004     0.0
total                                               22019                                         10.896    100.0
==================================================  =====  ===========  ============  ==========  ========  =====

Sixteen tiles drew 250.32 mW in the top's workload by the flat idle power
check of that build (sign-off's parasitics; 250.30 mW with the flow's
extraction, the reference of the attempts below), the top's own cells
14.12 mW there. The idle share was 1.32%.

The top, 231.825 mW on the TT workload (each tile at its own run's power, the
SRAMs at their Liberty power and the specification's 3 mW each):

================  =======  =====
sign-off's group  mW       %
================  =======  =====
total             231.825  100.0
clock             1.973    0.9
sequential        3.002    1.3
combinational     3.597    1.6
macro             223.254  96.3
internal          28.791   12.4
switching         3.624    1.6
leakage           1.072    0.5
================  =======  =====

===============================================  =====  ===========  ============  ==========  ========  =====
unit                                             cells  internal mW  switching mW  leakage mW  total mW  %
===============================================  =====  ===========  ============  ==========  ========  =====
tiles (each at its own sign-off power)           16     0.000        0.000         0.0000      174.338   75.2
SRAMs (Liberty)                                  8      23.813       0.072         1.0312      24.916    10.7
SRAMs at 3 mW each (the specification's figure)  8      0.000        0.000         0.0000      24.000    10.4
top: u_gram                                      6549   2.755        1.214         0.0112      3.980     1.7
clock tree buffers                               365    0.706        1.202         0.0011      1.908     0.8
repair buffers                                   7657   0.477        1.026         0.0196      1.523     0.7
top: u_turn                                      356    0.455        0.003         0.0001      0.458     0.2
top: u_collector                                 794    0.145        0.010         0.0002      0.155     0.1
top: u_regs                                      1127   0.128        0.000         0.0002      0.128     0.1
top: u_sequencer                                 1105   0.107        0.013         0.0002      0.121     0.1
top: u_ingress                                   550    0.064        0.001         0.0007      0.066     0.0
clock gates                                      33     0.042        0.020         0.0022      0.064     0.0
top: u_result_ram                                414    0.016        0.028         0.0000      0.044     0.0
top: u_selector                                  3412   0.033        0.005         0.0038      0.042     0.0
hold delay cells                                 2693   0.021        0.017         0.0001      0.038     0.0
top: own level                                   1615   0.010        0.013         0.0003      0.023     0.0
top: u_formatter                                 574    0.019        0.000         0.0008      0.020     0.0
top: u_curve_ram                                 21     0.000        0.000         0.0000      0.000     0.0
tie cells                                        49     0.000        0.000         0.0000      0.000     0.0
top's own cells (all but tiles and SRAMs)        27314  4.978        3.552         0.0404      8.571     3.7
total                                            27346                                         231.825   100.0
===============================================  =====  ===========  ============  ==========  ========  =====

The table leads: the lanes (29.6%) compute in every cycle and have no load
enable, so only sizing reaches them. The clock tree (15.8%) and the
registers' own clock pins (most of the sequential group's 41.7%) are the
switching that clock gates and a leaner tree cut. Link guard cells (2.9%),
repair and port buffers follow. The top's own cells are 3.7% of the top.

Attempts
--------

All tile attempts, with sign-off's figures on the tile's own workload, the
tiles' load power in the top's workload (``-`` where the flat check was not
run), sign-off's groups in mW, setup at SS and hold at FF (worst, both modes),
cell count, clock gates (the root gate included), clock tree buffers, SLVT
share of the cells, and utilization by ``make check-utilization``'s rule in
release 1.1's outline (R) or the new one (N). The runs' folders were
``build/signoff/lp_l1`` (A1), ``build/signoff/lp_tn1`` (tn1) and
``build/signoff/p`` of a scratch copy of the repository for each other row,
with the flat checks in scratch folders of their own.

=====  =======  ======================  =====  =====  =====  ========  =========  =======  ========  =======  =====  ===========  ============  ======  ========
run    tile mW  tiles, top workload mW  clock  seq.   comb.  internal  switching  leakage  setup ps  hold ps  cells  clock gates  tree buffers  SLVT %  util. %
=====  =======  ======================  =====  =====  =====  ========  =========  =======  ========  =======  =====  ===========  ============  ======  ========
R11    10.896   250.30                  1.737  4.549  4.610  6.558     4.310      0.028    +40.8     +13.8    22019  1            176           9.7     57.2 (R)
A1     9.692    228.39                  1.877  3.402  4.413  5.536     4.117      0.038    +45.9     +12.9    20114  242          109           15.6    54.7 (R)
tv1    9.656    -                       1.859  3.404  4.393  5.498     4.127      0.030    +40.8     +12.9    20294  242          118           10.4    55.1 (R)
tv2    9.513    -                       1.737  3.403  4.373  5.401     4.079      0.033    +49.2     +13.6    20271  242          125           12.7    54.8 (R)
tv3    9.414    222.69                  1.638  3.403  4.373  5.327     4.055      0.033    +46.4     +11.5    20125  242          88            13.0    54.6 (R)
tb3    9.582    227.77                  1.811  3.450  4.321  5.490     4.057      0.035    +43.9     +12.7    20097  242          79            13.6    54.3 (R)
tb4    9.584    -                       1.811  3.449  4.324  5.494     4.055      0.036    +40.7     +12.7    20153  242          79            14.3    54.2 (R)
ts4    9.376    221.03                  1.639  3.403  4.334  5.293     4.053      0.030    +42.9     +12.2    20128  242          88            10.6    54.6 (R)
tc1    9.511    -                       1.804  3.447  4.260  5.466     4.011      0.034    +38.3     +13.4    20001  242          112           12.8    54.1 (R)
tc2    9.340    -                       1.570  3.474  4.296  5.302     4.003      0.036    +43.6     +11.9    20055  242          80            13.7    54.0 (R)
tc3    9.520    -                       1.770  3.454  4.295  5.433     4.054      0.033    +41.5     +12.3    20124  242          103           13.1    54.2 (R)
tn1    9.402    224.84                  1.581  3.471  4.350  5.382     3.977      0.043    +44.6     +11.1    20017  242          86            18.4    57.1 (N)
tp1    8.855    226.08                  1.155  3.394  4.306  5.058     3.767      0.031    +42.9     +13.2    20096  48           98            11.7    57.2 (N)
tg32   9.148    225.34                  1.293  3.458  4.396  5.241     3.864      0.043    +42.5     +12.2    19976  67           81            16.3    56.7 (N)
tg256  9.122    228.95                  1.147  3.573  4.402  5.287     3.786      0.049    +35.6     +11.8    20872  48           90            18.7    58.5 (N)
tq75   9.332    223.16                  1.571  3.462  4.299  5.331     3.962      0.040    +40.4     +12.0    19884  242          82            15.7    56.9 (N)
tq75g  8.997    221.64                  1.240  3.480  4.277  5.155     3.805      0.037    +36.6     +11.3    19903  67           65            14.1    56.5 (N)
=====  =======  ======================  =====  =====  =====  ========  =========  =======  ========  =======  =====  ===========  ============  ======  ========

A1, clock gates inferred by synthesis (``clock_gate_min_bits`` 4): 241 gates
took 1,307 register bits, all the load enables of four bits or more (21 bits
in smaller sets keep their multiplexers). Sequential power fell from 4.549 to
3.402 mW, so a gated bit saved 0.88 uW on average, and a gate drew about
1.4 uW (0.332 mW for 242 gates), so four bits pay for a gate more than
twice. Tile -11.1%, tiles in the top's workload -8.8%. Utilization fell to
54.7% in release 1.1's outline.

Tree (tv1 to tv3, tc1 to tc3), measured on A1's netlist. Larger leaf groups
alone (tv1, 40 registers within 60 um) changed little; a skew limit of 60 ps
in place of 40 (tv2) gave the builder smaller buffers; groups of up to 64
registers within 100 um with that limit (tv3) took the tree from 109 buffers
on 8 levels to 88 on 7, and the tree's power from 1.545 to 1.291 mW. With the
budgets of the next lever in, the same settings built 79 buffers, 70 of them
BUFx12f, for 1.449 mW (tb3): the builder drives 35 to 43 registers a leaf
with its largest buffer. Leaving BUFx12f out of the list (tc2) gave 80
buffers of BUFx4f to BUFx8 on 7 levels, 1.216 mW, with 20.8 ps of skew
(cap 80 ps) and a largest slew of 68 ps at a register. Groups of 32 (tc1) or
48 within 80 um (tc3) kept 8 levels or larger buffers. Kept: tc2's settings.

Budgets (tb3, tb4 and every later row): ``link_in`` -30 / 420 ps,
``link_out`` 0 / 500 ps, ``rst_n`` 0 / 380 ps (*Tile constraints*, section
The low-power build). Hold repair built 954 delay cells in place of 1,348;
the link guard cells fell from 1,301 cells and 0.305 mW to 589 to 696 cells
and 0.128 to 0.149 mW. On the top's workload the link bits toggle little, so
this lever moves the tiles' load power by under 0.1 mW a tile; tb3's rise
there (227.77 mW) is its larger tree.

Sizing and threshold recovery (``recover_power_pct`` 100 after the tree):
against tv3 on the same tree, ts4 saved 0.04 mW on the tile's workload and
1.7 mW for the sixteen tiles in the top's workload, with SLVT down from 13.0%
to 10.6%. Kept.

The outline (Design review, finding L3). With these levers the routed
utilization in release 1.1's outline was 54.0% (tc2), under the band of 55%
to 61%, so the tile took a new outline at 58% and 1.5:1. tc2's 2,826 um2 of
routed cells at 58% is a core of 4,873 um2, whose die (87.6 um tall) would
put the 351 link pins of each edge four M4 tracks apart. The smallest core
at 1.5:1 that keeps them five tracks apart, as in release 1.1, is 319 rows
by 1,063 sites: 57.402 x 86.13 um (4,944 um2, 57.2% for tc2's cells), in a
die of 59.562 x 88.29 um (5,258.7 um2 against release 1.1's 5,555.3 um2). tn1 is tc2's
settings in it: 57.1%, 9.402 mW, and 224.84 mW in the top's workload
(-10.2%).

Two more gating attempts in the new outline, since the second figure was
thin:

* tp1, synthesis with a weight on power and no activity file (the option is
  in tools/README.rst):
  the builder put the 1,307 bits behind 47 gates of 16 to 252 bits with
  trees behind them, and mapped the rest for random activity. The tile's
  figure fell to 8.855 mW, but the lanes' mapping drew 0.4 mW more a tile in
  the top's workload (226.08 mW, -9.7%). Not kept.
* Banks of up to 32 bits (``clock_gate_max_bits``): left to the gate's
  drive, synthesis had split the banks at six bits. tg32 (66 gates) drew
  9.148 mW and 225.34 mW; tg256 (47 gates with large trees behind them)
  9.122 mW but 228.95 mW, with setup down to +35.6 ps.

Placement density 0.75 (release 1.1: 0.62) shortened the lanes' wires: tq75
(tn1 with it) 9.332 mW and 223.16 mW; tq75g (tg32 with it) 8.997 mW and
221.64 mW. Kept: tq75g's settings are the build's (``flow/musca_tile/
settings_lp.tcl``, commit 6ae0ef4), and the whole sign-off run of the main
build gave the same figures to the last digit (musca_tile_lp SIGNOFF PASS,
8.9967 mW).

The build
---------

The low-power build of commit 6ae0ef4 (``make GRADE=lp tile top``, then
``signoff run`` of both configurations with ``--record``, ``make GRADE=lp
grade-checks equiv-tile reset-gates`` and ``make GRADE=lp power-tables``),
against release 1.1 (the release 1.2 build's sign-off runs of
``musca_tile`` and ``musca_top_eco``):

=========================================  ===============  ==============  ======
figure                                     release 1.1      low-power       change
=========================================  ===============  ==============  ======
tile, its own workload (mW)                10.896           8.997           -17.4%
tile, clock                                1.737            1.240           -28.6%
tile, sequential                           4.549            3.480           -23.5%
tile, combinational                        4.610            4.277           -7.2%
tile, internal                             6.558            5.155           -21.4%
tile, switching                            4.310            3.805           -11.7%
tile, leakage                              0.028            0.037           +32%
tiles in the top's workload, flat (mW)     250.32           221.77          -11.4%
top, TT workload (mW)                      231.825          201.142         -13.2%
top, sixteen tiles at their own power      174.338          143.947         -17.4%
top, SRAMs (Liberty and 3 mW each)         48.916           48.904
top, its own cells                         8.571            8.292           -3.3%
top's own cells, flat, top's workload      14.12            13.62           -3.5%
idle share of full load, flat              1.32%            1.42%
=========================================  ===============  ==============  ======

Sign-off's figures are from each configuration's whole run; the flat figures
are from ``make check-idle-power`` on sign-off's parasitics of the same
build. The tile's table by unit (``build/lp/power/tile.rst``):

==================================================  =====  ===========  ============  ==========  ========  =====
unit                                                cells  internal mW  switching mW  leakage mW  total mW  %
==================================================  =====  ===========  ============  ==========  ========  =====
lanes                                               7568   2.134        1.144         0.0140      3.292     36.6
Gram unit                                           4800   0.804        0.224         0.0053      1.034     11.5
clock tree buffers                                  65     0.226        0.738         0.0001      0.965     10.7
link stage                                          457    0.758        0.112         0.0016      0.872     9.7
accumulators                                        2409   0.539        0.310         0.0042      0.854     9.5
port buffers                                        707    0.189        0.469         0.0001      0.658     7.3
repair buffers                                      1550   0.109        0.471         0.0070      0.587     6.5
clock gates                                         67     0.146        0.126         0.0039      0.276     3.1
tile's own level (reset register, root gate logic)  436    0.033        0.117         0.0004      0.150     1.7
link guard cells                                    627    0.083        0.056         0.0000      0.139     1.6
control                                             388    0.083        0.009         0.0001      0.092     1.0
other hold delay cells                              531    0.035        0.025         0.0000      0.060     0.7
subband sums                                        298    0.015        0.005         0.0001      0.020     0.2
total                                               19903                                         8.997     100.0
==================================================  =====  ===========  ============  ==========  ========  =====

The top by unit (``build/lp/power/top.rst``):

===============================================  =====  ===========  ============  ==========  ========  =====
unit                                             cells  internal mW  switching mW  leakage mW  total mW  %
===============================================  =====  ===========  ============  ==========  ========  =====
tiles (each at its own sign-off power)           16     0.000        0.000         0.0000      143.947   71.6
SRAMs (Liberty)                                  8      23.813       0.060         1.0312      24.904    12.4
SRAMs at 3 mW each (the specification's figure)  8      0.000        0.000         0.0000      24.000    11.9
top: u_gram                                      6649   2.688        1.217         0.0037      3.909     1.9
clock tree buffers                               380    0.656        1.127         0.0012      1.784     0.9
repair buffers                                   8038   0.449        1.004         0.0125      1.465     0.7
top: u_turn                                      356    0.456        0.004         0.0001      0.460     0.2
top: u_collector                                 789    0.145        0.010         0.0002      0.156     0.1
top: u_regs                                      1116   0.128        0.000         0.0002      0.128     0.1
top: u_sequencer                                 1103   0.108        0.013         0.0002      0.122     0.1
top: u_ingress                                   524    0.064        0.001         0.0005      0.065     0.0
top: u_result_ram                                410    0.016        0.026         0.0001      0.042     0.0
hold delay cells                                 2349   0.022        0.019         0.0001      0.042     0.0
top: u_selector                                  3378   0.033        0.005         0.0014      0.039     0.0
clock gates                                      33     0.028        0.005         0.0007      0.034     0.0
top: own level                                   1612   0.010        0.016         0.0002      0.026     0.0
top: u_formatter                                 571    0.019        0.000         0.0003      0.020     0.0
top: u_curve_ram                                 24     0.000        0.000         0.0001      0.000     0.0
tie cells                                        49     0.000        0.000         0.0000      0.000     0.0
top's own cells (all but tiles and SRAMs)        27381  4.822        3.448         0.0216      8.292     4.1
total                                            27413                                         201.142   100.0
===============================================  =====  ===========  ============  ==========  ========  =====

Registers by load share
-----------------------

``signoff/checks/load_share.py`` counts the registers whose clock gate passes
the clock in fewer than half the cycles of a workload's load window, from
synthesis's register record of the low-power tile, which names the gate of
every register. The inferred gates stand for the RTL's load enables: a
register without a gate of its own loads whenever the root gate passes the
clock, which it did in every cycle of both load windows. On the tile's own
workload the shares come from sign-off's gate-level activity (pulses at each
gate's output over those of ``clk``); in the top's workload from the flat
idle power check, where the timer carries the registers' RTL activity to the
gates' enables (``gate_shares_load.txt``), one share for each gate of each
tile. Both workloads give the same count:

================  =========  =======================  ===================================================
unit              registers  behind an inferred gate  loading in under half the cycles (mean of 16 tiles)
================  =========  =======================  ===================================================
Gram unit         824        628                      628.0
accumulators      446        401                      293.0
control           185        155                      149.0
lanes             786        0                        0.0
link stage        352        0                        0.0
subband sums      125        123                      123.0
tile's own level  1          0                        0.0
total             2719       1307                     1193.0
================  =========  =======================  ===================================================

The lanes (786 registers) and the link stage (352) load in every cycle and
have no enable; the lanes' ``term_valid`` was 1 in 99.4% of the tile's load
window and in every cycle of the top's.

The top
-------

The top is release 1.1's patched RTL synthesized and laid out again with the
low-power tiles' views (``flow/musca_top/settings_lp.tcl``): release 1.1's
core held around the smaller tiles with the array packed from the control
column (13.4 um left free at the east end, 4.9 um more in the north band),
every signal pin from release 1.1's abstract, port buffers on every data
input. Its own cells drew 8.292 mW against release 1.1's 8.571 mW (-3.3%),
with 2,349 hold delay cells against 2,693: no guard cell that left the tiles
came back in the top's hold repair (Design review, finding L2). The flat
check gives the top's own cells 13.62 mW in the top's workload against
14.12 mW. Its largest own share is the Gram unit (3.9 mW), whose registers
are the top's own design; no lever was spent on the top beyond holding its
cells, since the tiles carried the saving.

Across the hierarchy
--------------------

From ``make GRADE=lp grade-checks`` on sign-off's parasitics of both levels
(commit 6ae0ef4's settings):

=================================================  ============  ============
flat timing, worst, both modes                     SS setup ps   FF hold ps
=================================================  ============  ============
link hop between tiles                             +326.2        +83.7
turnaround, tile 7 to tile 8                       +126.2        +45.6
head register to tile 0                            +338.4        +71.3
tile 15 to the tail register                       +205.9        +80.6
reset into the tiles                               +318.7        +60.1
scan, shift mode                                   +3027.3       +57.3
=================================================  ============  ============

Clock at SS, flat: 194.1 ps to a tile clock pin (limit 245 ps), 401.1 ps to
a tile flop (595 ps), skew across the hierarchy 71.6 ps (100 ps). Port
register skew 14.6 ps against 45.2 ps (sign-off). Views against flat
11.3 ps at worst over SS, TT and FF (20 ps). Link latency 17 cycles, link
pins 351 on one M4 track each. Scan shift passes through both tile chains
and all 17 top chains; the four-state reset simulation of the top passes;
``make reset-gates`` passes (398 registers set in reset by release 1.1's
tile, all 398 set by the low-power tile; none of the 503 registers that the
RTL's reset sets stands behind an inferred gate). Idle power 1.42% of full
load (15%). SLVT 14.1% in the tile and 3.7% in the top (32%). IR drop 0.267%
in the tile (0.5%) and 1.087% in the top (1.5%); the grid estimate on the
placed top read 0.870%.

Savings that need an RTL change
-------------------------------

None of these was made; the figures are estimates from this build's runs.

* The SRAMs' clocks (``musca_sram_256x128``, ``musca_sram_256x64`` under
  ``musca_top``). The kit's SRAM Liberty charges 1.345 pJ on each rising
  and each falling clock edge whatever ``ce_in`` holds, 2.98 mW a macro and
  23.8 mW for the eight, while ``ce_in`` is high in 5.2% (first estimate
  bank), 1.1% (second bank) and 0.09% (curve store) of the cycles of the TT
  workload (sign-off's activity of ``musca_top_lp``). A clock gate in front
  of each macro, opened by its enable, would save about 23 mW by that
  model. The specification's 3 mW a macro is a fixed figure and would stay.
* The link stage (``musca_link_stage``): 352 registers load in every cycle
  and draw 0.87 mW of the tile on its workload, 0.49 mW a tile in the top's.
  On the chip 18 of 19 slots carry zeros; an enable that holds the register
  while an empty slot follows an empty slot would save most of its clock
  power there, about 0.4 mW a tile, 6 mW for sixteen.
* The lanes (``musca_pair_lane``): operand isolation of the multipliers
  saves nothing in the load windows, where a valid term enters every cycle,
  and the root gate already stops them in idle.
* Narrower registers were not estimated.
