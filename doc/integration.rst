Integration notes
=================

These notes are for the team that places ``musca_top`` in the modem. The
block's behaviour at its ports is in the interface description, and its
internal plan in the specification. What follows is what chip integration
needs to connect, time and power it.

Hand-off views
--------------

======================================  ==========================================================
view                                    made by
======================================  ==========================================================
top GDS (tiles and SRAMs merged)        ``make top``, ``build/musca_top/6_final.gds``
top DEF, netlist, SPEF                  ``make top``, ``build/musca_top/6_final.{def,v,spef}``
tile GDS, LEF                           ``make tile``, ``build/musca_tile/6_final.gds``,
                                        ``build/musca_tile/views/musca_tile.lef``
tile Liberty at SS, TT and FF           ``make tile``, ``build/musca_tile/views/musca_tile_{ss,tt,ff}.lib``
tile netlist and SPEF                   ``make tile``, ``build/musca_tile/6_final.{v,spef}``
constraints by mode                     ``constraints/musca_top.sdc``, ``constraints/musca_tile.sdc``
                                        (``sdc_mode`` = ``func`` or ``shift``)
comparison of views against flat        ``make check-views-vs-flat``, ``build/checks/views_vs_flat.rst``
======================================  ==========================================================

Nothing built is committed. Every view is rebuilt from the sources by make.
The tile's Liberty views were each written in a session with one corner and
from the constraints without a driving cell on the ports, so their arcs hold
only the tile's own delays.

Clocks and resets
-----------------

``clk`` (904.2 ps) and ``clk_cfg`` (4,069 ps) are asynchronous and enter on
the north edge, ``clk`` above the middle of the tile array. The block's own
tree from ``clk`` reaches the tile clock pins in about 200 ps and every flop
within about 380 ps at SS (flat timing on the routed design), so the parent
tree sees one sink. ``rst_n`` and ``rst_cfg_n`` are synchronous to their own
clocks, active low, and must be held for at least six ``clk`` cycles and two
``clk_cfg`` cycles. In scan shift both resets must be held high.

Port timing
-----------

Budgets are measured from the mean clock arrival at the block's registers:

=====================  ======  ==========================  ======================
ports                  edge    clock                       budget (in and out)
=====================  ======  ==========================  ======================
``est_*``              west    ``clk``                     45% of the period
``rpt_*``              north   ``clk``                     50%
``cfg_*``              north   ``clk_cfg``                 40%
resets                 north   own clock                   40%
``scan_*``             north   shift, 10 ns                50%
=====================  ======  ==========================  ======================

Every input is assumed driven by a BUFx4 of the L flavour and every output
loaded with 5 fF.

Power
-----

The top has M7 straps as its supply pins (VDD and VSS) and a grid on M6 and
M7 over the tiles' M5 straps. The 2% static drop per rail is shared as 0.8%
inside a tile and 1.2% in the top, since the drops add. Each SRAM is taken at
3 mW. The SRAMs are the platform's fakeram models, which have a typical view
only and no layout, so every figure that rests on them (their timing with a
10% derate, their power, their place in the GDS) is an estimate.

Test
----

Every flop is a scan flop on one of 17 chains (``scan_in[k]`` to
``scan_out[k]``). Chains 0 to 15 run through a few of the top's ``clk`` flops,
tile ``k``'s two chains and the top's flops again. Chain 16 holds the
``clk_cfg`` flops. ``scan_en`` is 0 in function. Transition test uses
launch-on-capture, so ``scan_en`` never switches at speed.
