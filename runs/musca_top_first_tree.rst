musca_top: first placement and clock tree
=========================================

The first top on the real RTL (before the turnaround register) and the tile's
early views placed at -28.6 ps of setup at SS with ideal clocks, inside the
-45 ps goal. After the first clock tree the top missed by -118.9 ps, and the
paths showed three causes that no flow setting could mend.

.. code-block:: text

   placed    WNS  -28.6 ps  TNS    -30.3 ps  hold +3.3 ps
   tree      WNS -118.9 ps  TNS -2,494.7 ps  hold +14.9 ps
   -119 ps   column scan flop -> u_tile[8] scan_in (func)
    -74 ps   u_tile[7] link_out -> u_tile[8] link_in (the east turn)
   -100 ps   channel Gram unit arithmetic
    -30 ps   ingress clock-gate enables
   skew across the hierarchy 102.0 ps falling (limit 100)

The tile spends about 370 ps from its clock pin to ``link_out`` and takes
about 450 ps of setup on ``link_in``, most of it the hold guard, which leaves
about 85 ps of wire for a hop: enough for the 8 um channels, not for the turn
of up to 180 um between the rows. The specification now puts one register at
the turn (``u_turn``), which the plan allows within the 18-cycle bound.

The tile's views keep a setup check on ``scan_in`` whatever ``scan_en`` is,
so the column's scan flops were timed at speed into far tiles. In ``func``
that path is never captured, because ``scan_en`` is 0 and ``scan_in`` reaches
only scan inputs; the constraints cut it in ``func`` only, and
``flow/checks/scan_in_proof.py`` proves the second half on the tile's netlist.

The top's RTL was given registered clock-gate enables and more pipelining in
the Gram unit, and synthesis was given 100 ps more setup uncertainty than
sign-off, since it had built every path to 0 ps of its own estimate. The
following runs are in ``musca_top_clock_tree.rst`` and later records.
