musca_tile: six lanes
=====================

With six lanes the tile synthesizes to 18,083 cells (16,770 at five), all of
the growth in the sixth lane (1,217 to 1,248 cells a lane). The floorplan rule
was kept as it was: a core of 1.2 times the synthesized cell area, corrected
by 1.04, at 58% and 1.5:1 tall. That gave a core of 59.076 x 88.56 um and a
die of 61.236 x 90.72 um (5,555.3 um2), which is now the frozen outline. The
flow's scripts did not change for the tile, apart from the guard that stops
the route stage on any global route overflow (there was none).

========================================  ===========  ===========
figure                                    five lanes   six lanes
========================================  ===========  ===========
synthesized cells                         16,770       18,083
die (um)                                  58.698 x     61.236 x
                                          86.94        90.72
placed cells (sign-off)                   20,671       21,970
utilization, routed                       57.7%        57.1%
setup, SS, sign-off                       +45.1 ps     +11.7 ps
hold, FF, sign-off                        +11.3 ps     +8.6 ps
insertion and skew, sign-off              154, 10.7    157, 11.6
static IR drop                            0.25%        0.26%
SLVT share of the routed cells            10.6%        8.0%
========================================  ===========  ===========

The worst setup path is no longer inside a lane. It is the reset input: the
tile's ``rst_n`` budget of 450 ps against the mean arrival, and the -100 ps
hold guard on the same input, which hold repair meets with five delay cells
(about 330 ps at SS) ahead of the reset register. The reset register sits on
a short free branch of the tile's tree, about 10 ps before the mean. Setup
inside the lanes is +34 ps. Hold inside the tile is +8.6 ps at FF, which
leaves room for the 4 to 6 ps that a block's hold can lose in flat timing.

The lanes' multipliers spend most of the SLVT cells. Synthesis and placement
use them on the multipliers' carry paths (15.3% of the cells at placement),
and the routed tile keeps 1,763 of 21,970 (8.0%, ``make check-vt-share``),
against the limit of 32%.

The whole sign-off run gives SIGNOFF PASS with 27 checks, commit df0b001
(``runs/musca_tile_signoff.txt``). The mutant draw catches 29 of 30 and 17 of
20 in control logic, and the testbench covers 99.3% of lines and 98.2% of
branches.
