musca_top: static drop with the tiles' own power
================================================

The first whole sign-off of the top measured 0.76% of static drop on VDD.
That run had no whole sign-off of the tile yet, so the sixteen tiles loaded
the top's grid with nothing but their Liberty, which carries no power. Once
the tile had signed off, the top's analysis took each tile at the 9.8 mW of
the tile's own workload, and the drop rose over the top's share:

.. code-block:: text

   FAIL  ir   drop/VDD: 1.4446 % (at most 1.2), 10.1 mV at u_tile[1].u_tile (192.96, 139.518)
              drop/VSS: 1.4377 % (at most 1.2), 10.1 mV at u_tile[6].u_tile (526.368, 139.518)

The worst points lie in the middle of row A's tiles, furthest from the M7
supply straps along the M6 straps that feed the tiles' M5 pins. The M6 straps
went from 0.288 to 0.576 um wide at the same 5.4 um pitch, and the M7 supply
straps from a 10.8 to a 5.4 um pitch (118 supply shapes a net instead of 59).
The detailed router still closed with no violation, and setup at SS kept
about 22 ps in the flow's estimate.

==========================  ===========  ===========
figure                      before       after
==========================  ===========  ===========
drop, VDD                   1.445%       1.183%
drop, VSS                   1.438%       within 1.2%
power of the top            214.8 mW     214.8 mW
M6 / M7 share of tracks     11% / 10%    21% / 20%
==========================  ===========  ===========

The drop now passes with little room (1.18% against 1.2%). The SRAMs are
taken at the 3 mW each that the specification assumes, and the tiles at the
power of the tile's own workload, which runs its lanes without pause, so the
figure does not rest on the top's idle stretches.
