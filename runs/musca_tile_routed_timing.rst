musca_tile: hold on the routed tile and the extraction that judges it
=====================================================================

The first routed tile was judged with the router's own extraction. It showed
three hold misses at FF on port paths, and the ECO stage put delay cells in
front of them (and of 14 more ends that had less than 8 ps):

.. code-block:: text

   rst_n -> tile_rst_n/D                       hold -11.4 ps   setup 67.3 ps
   scan_in[1] -> u_acc.park[3][1]/SI           hold -10.4 ps   setup 307.1 ps
   link_in[303] -> u_link.wake/D               hold  -7.0 ps   setup 292.0 ps

Sign-off (``--only timing,layout``) then failed setup instead:

.. code-block:: text

   FAIL  slack  29 of 30 items passed
         fail setup/func/SS: -0.036632 ns (at least 0), rst_n to tile_rst_n$_DFF_P_/D

The cause is the extraction, not the tile. The router's extractor prices the
gated clock tree about a third lighter than sign-off's extractor (the net
after ``clkbuf_3_1`` reads 22.4 fF against 31.9 fF), so it puts the mean
arrival at the registers at 127 ps at SS where sign-off finds about 165 ps.
The two ungated registers (``tile_rst_n`` and ``u_link.wake``) sit on a short
branch of cells with little wire, so their arrival hardly moves, and the
router's extraction showed them 28 ps late against the mean, where sign-off
shows them early. The delay cell on ``rst_n`` was therefore not needed for
hold and cost 57 ps of setup. Reading sign-off's own SPEF back into the router
gave sign-off's figures to the picosecond (hold 14.5 ps, setup -36.6 ps), and
the placement estimate came within 15 ps of them (hold 15.2 ps, setup
-48.9 ps on that path).

We made three changes. The ECO stage judges hold on the placement estimate,
and it found nothing left to mend on this build. The hand-off SPEF comes from
the open extractor on the routed DEF, and the timing views read that SPEF.
The SDC is read again after every change of parasitics, so the reference
register for the port budgets follows them.

On the way we also tried a hold margin of 35 ps instead of 15 ps in the repair
after the tree. It added 1,400 cells (utilization 57.4% to 60.4%) and left the
worst end where it was, because setup on ``rst_n`` stopped the repair there.
We went back to 15 ps.

=========================  ====================  ====================
sign-off, timing            router's extraction   placement estimate
                            judges the ECO        judges the ECO
=========================  ====================  ====================
setup, func, SS             -36.6 ps              +45.1 ps
hold, func, FF              +14.6 ps              +11.3 ps
setup, shift, SS            met                   +9,140.9 ps
hold, shift, FF             +14.6 ps              +11.3 ps
endpoints failing           1                     0
clock latency, SS                                 154.3 ps
clock skew                                        10.7 ps
port skew                                         7.5 ps
router violations           0                     0
=========================  ====================  ====================

The GDS of the second run also passed sign-off's decks (``--only drc,lvs``):
no DRC violation beyond the kit's 10,497 stock markers, and LVS clean. The
project's own check of the routed tile reads 57.7% utilization, 10.6% SLVT,
and at SS 160.5 ps of insertion delay with 12.3 ps of skew (94.1 ps and
6.9 ps at FF). The whole tile, from synthesis to the views, builds in under
two minutes on six threads.

Unchecked: power and IR drop could not run, because the workload bench of the
tile's sign-off configuration does not build (``fakeram_256x64`` has no
model there). Flat timing across the hierarchy is for the top.
