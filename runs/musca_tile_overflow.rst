musca_tile: global route overflow at the west edge
==================================================

With a quarter of every layer held back, global routing ended one or two
tracks over the adjusted capacity, always just inside the west link band:

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (6.8, 47.9) (9.1, 50.2) um: 108% of what detailed routing can fill

The congestion report named horizontal edges of lane 2, which the placer puts
beside the link band. The 351 link inputs enter on M4 there, and M4 was the
fullest layer (50% against 26% on M2 and M3), while M5 was at 15%. M4 and M5
carry no pin access, so they need less held back than M2 and M3. We compared
three settings at global route, on the same clock tree database:

==================================  ==================
setting                             overflowing edges
==================================  ==================
0.25 on M2 to M5                    1 to 2
0.25, 100 rounds without early end  1
0.25 on M2 and M3, 0.15 on M4,      0
0.10 on M5
==================================  ==================

The third is now in the settings. The detailed router finished with no
violations in all three, and sign-off's routing check passes.
