musca_tile reset budget
=======================

The tile's worst setup path at SS was its reset input, +11.7 ps in the whole
run of commit df0b001, while the lanes kept +34 ps. ``rst_n`` had the link's
minimum input delay of -100 ps, so the tile's hold repair built a guard of
about 100 ps at FF in front of ``tile_rst_n``, and the 450 ps maximum budget
then left little for it at SS.

We derived the reset hop's own hold budget (*Tile constraints*, section Hold
on the reset hop). The reset register launches like a link register, but the
hop always has the register's clock to output in front of the tile. That
gives -58 ps, taken as -60 ps. Flat timing of the routed top at FF showed the
earliest reset 45.8 ps after the latest tile's mean arrival, so the real hop
has about 106 ps more than the budget assumes. The tile's constraints and its
sign-off configuration now declare -60 ps.

The first whole run on the new layout (commit 2038a5b) failed one check:

::

    FAIL  sdc          18 of 20 items passed, 352 s
            fail input_delay/func: rst_n: [-0.06, 0.45] ns against the mean clock arrival at SS (min at most -0.1, max at least 0.45)

The configuration still declared the old budget, which the ``sdc`` check
holds the constraints to. With the declaration at -60 ps (commit e745dc0) the
release build passes it.

=================================  ================  ================
tile, SS setup and FF hold         -100 ps minimum   -60 ps minimum
=================================  ================  ================
worst setup                        +11.7 ps,         +40.8 ps, inside
                                   ``rst_n``         the lanes
worst hold                         +8.6 ps           +13.8 ps
``rst_n`` setup at TT              not the worst     +210.9 ps
flat reset hold at FF, worst tile  171.4 ps          103.8 ps
wire length                        102,312 um        104,178 um
=================================  ================  ================

The left column is the whole run of commit df0b001 and flat timing of commit
913721f. The right column is the release build of commit 6160c92. The top
was rebuilt on the new tile views, and its setup at SS moved from +34.8 to
+57.4 ps and its port register skew from 15.0 to 34.2 ps. The record of both
levels was renewed (commit 6160c92) before the release runs.
