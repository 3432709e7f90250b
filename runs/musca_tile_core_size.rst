musca_tile: core size at five lanes
===================================

With LANES at 5 the tile was synthesized again and placed in the core that
the existing rule gives (1.2 times the synthesized area at 58%, times the
correction of 1.04 that the four-lane placement had asked for). We kept that
correction, because the routed tile lands within half a point of the target.

.. code-block:: text

   cells 16770
   registers 2532
   area 2229.836
   synthesized cells 2229.8 um2, core 56.538 x 84.780 um

=====================  ==========  ================  ===========
stage                  cells       utilization       SLVT share
=====================  ==========  ================  ===========
synthesis              16,770
placement              19,341      54.7%             9.7%
clock tree and repair  20,558      57.5%             11.1%
routed, after ECO      20,671      57.7%             10.6%
=====================  ==========  ================  ===========

Cells leave out taps, fillers and decaps, and utilization counts cells and
taps over the core. The tree, the port buffers and about 1,400 hold cells
(the guard on the 351 link inputs) add three points between placement and
routing. Sign-off's placement check reads 2,726.5 um2 of cells in a core of
4,793.3 um2.

Not checked here: the project's floorplan script (``check-tile``) still reads
the placed DEF, not the routed one.
