musca_top: first routed top through sign-off timing and layout
==============================================================

This is the first top to reach a routed database and GDS on the real tile and
the RTL with the turnaround register. Sign-off was run with ``--only
timing,layout`` on ``build/musca_top/6_final.def`` and ``6_final.gds``.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   ERROR power        0 of 1 items passed
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...
   ERROR ir           0 of 1 items passed
   PASS  macros       15 of 15 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed

Every timing and layout check that ran passed. Power and IR drop did not run,
because the sign-off configuration names the workload as ``test=workload``
while the testbench lists its runs with a seed (``test=workload,seed=1``). That
is a fault of the configuration, not of the layout, and it leaves the IR drop
of the top unmeasured.

Three changes made this run possible. Synthesis now works against 127 ps of
setup uncertainty on ``clk`` instead of 27 ps, so that placement and the tree
start with margin. The hops from the column into the tiles' ``scan_in`` pins are
cut in ``func`` only (the SDC gives the reason, and the tile's netlist is
proved to read ``scan_in`` only through SI pins of scan flops), which removed
the 120 ps setup miss at tile 8. The clock tree and routing changes are in
their own records.

===========================================  ==========  ===================
figure                                       limit       routed top
===========================================  ==========  ===================
setup WNS, func, SS                          0           +27.7 ps
setup WNS, func, TT / FF                     0           +168.0 / +229.0 ps
hold WNS, func, FF                           0           +13.9 ps
setup WNS, shift, SS                         0           +4,553 ps
hold WNS, shift, FF                          0           +13.9 ps
router violations                            0           0
die                                                      636.822 x 188.46 um
cell area (no fill, taps or macros)                      3,953 um2
wire length (signal nets)                                405,410 um
===========================================  ==========  ===================

The worst setup path at SS is inside the channel Gram unit
(``u_gram.b_parts[3][4]`` to ``u_gram.b_products[3][23]``), and the worst
link hop (tile 3 to tile 4, ``link_in[300]``) has 36.7 ps. The worst hold
paths at FF (13.9 ps) run from the sequencer's threshold shadow into the
selector, at the flow's hold margin of 15 ps.

Not run here: drc, lvs and levels, which the lead runs in the full sign-off,
and flat timing across the hierarchy, which is in ``runs/`` only as an
estimate until the project's flat check runs on this database.
