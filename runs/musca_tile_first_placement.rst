musca_tile: first placement at four lanes
=========================================

The first full-size run took the tile from RTL (four lanes) through synthesis,
floorplan, scan insertion and detailed placement, with the SS corner, 5%
derates and 27 ps of setup uncertainty, ideal clocks and placement
parasitics. It decided two things: the RTL is fast enough for the clock, and
the tile is smaller than planned.

.. code-block:: text

   cells 14854   registers 2345   area 1995 um2
   placed: utilization 55.0%, WNS +40.8 ps, TNS 0
   worst: u_gram.pick_odd[2] -> u_gram.part_low[31]   +40.8 ps

The three worst paths were all inside the codebook Gram unit, with room left,
so no RTL change was asked for. Hold showed -96 ps on ``link_in``, which is
the -100 ps guard of the constraints and is built by hold repair after the
clock tree.

At 14,854 cells against a plan of 23,000, ``LANES`` was raised to 5, the
count nearest the plan that the top's channel Gram unit can feed (see the
specification, section Size). The core was sized from 1.2 times the
synthesized area and corrected once, by 1.04, after this placement measured
56.9% with a trial hold repair.

=======================  ========  =========
figure                   4 lanes   5 lanes
=======================  ========  =========
synthesized cells        14,854    16,770
placed utilization       55.0%     54.7%
placed WNS at SS         +40.8 ps  -6.3 ps
=======================  ========  =========

The five-lane figures are from the later run in ``musca_tile_core_size.rst``.
Not checked here: the clock tree, routing and FF hold.
