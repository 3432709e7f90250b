musca_top: first routes
=======================

The first route of the top (turn strip 10 um, stacked SRAMs abutted) ended the
detailed router with four M4 spacing faults it could not resolve, one at each
place where two SRAMs meet:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_08602_ inst:u_est_ram\[0\].u_sram.u_macro
       bbox = (27.8000, 85.1040) - (27.8240, 85.1520) on Layer M4
   [WARNING DRT-9910] 4 violations are left after 10 rounds; this layout does not close.

Each marker sat on the pin edge of an SRAM at the height of the shared edge
between the lower and the upper SRAM of a stack (85.1 um), or between the
result and curve stores (103.3 um). The wire to the pin nearest that edge had
no legal end against the other SRAM's M4 obstruction. Global routing of the
same run was 1 to 2 tracks over the adjusted capacity on three gcell edges,
all in the turn strip just above ``u_turn``'s cells, where the 351 wires from
tile 7 come down to their flops.

Two changes followed. Stacked SRAMs now stand 0.54 um apart (0.528 um once
their pins are on track), and the turn strip is 12 um wide, which makes the
die 636.822 um wide (3.38:1 instead of 3.37:1). In the next route the detailed
router closed with no violations, and the turn strip was no longer congested.

==========================================  ============  ============
figure                                      first route   final route
==========================================  ============  ============
gcell edges over adjusted capacity          3 (6 after    7 (5 after
                                            repair)       repair)
router violations after fill                4             0
setup WNS at SS, global routes              39.7 ps       33.3 ps
hold at FF, global routes                   15.0 ps       15.0 ps
==========================================  ============  ============

The remaining overflow is one track on each of five gcell edges at the pin
edges of the estimate SRAMs (x 27.4 and 70.7 um), near the height where the
two SRAMs of a stack meet, and in the second logic channel just below it.
Every one of those edges still had free tracks, and the detailed router
finished without a violation, but the global route is not clean. On a copy of
the clock tree database, a region adjustment of 1.0 over the gaps between
stacked SRAMs left the overflow unchanged, and a lower adjustment (0.1 or 0)
on M2 to M4 in the logic channels made it worse (47 to 53 edges), so neither
is in the flow. A wider second logic channel is untried.
