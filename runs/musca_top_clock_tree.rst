musca_top: clock tree balance across the hierarchy
==================================================

The first tree on the new RTL (with ``u_turn`` at the east end) put the tile
clock pins at 211 ps and the SRAM clocks up to 90 ps after the registers. Flat
timing on that database measured the spread between the earliest tile flop and
the latest top register at SS:

.. code-block:: text

   FIGURE flat_func_ss_clock_skew_ps 103.7 (45395 flops, 375.4 ps at
   u_tile[7].u_tile/g_lane[2].u_lane.form_noise[7]$_DFF_P_/CLK to 479.2 ps at
   u_collector.write_addr[7]$_DFF_P_/CLK)

We found three causes. The builder's register tree for about 4,900 sinks is 13
levels deep and arrives at about 450 ps late, while a tile's flops sit about
165 ps behind its clock pin, so the tiles' flops arrived 50 to 70 ps before
the registers. The builder also put its own root buffer up to 100 um from the
``clk`` port, wherever its sinks pulled it. The port net feeds the tiles' trunk
too, so that wire moved the tile pins by about 20 ps from one run to the next
(211, 220 and 255 ps in three runs). Finally, each SRAM's buffer hung beside
the SRAM on a net one level above a leaf, and drove up to 55 um of wire, which
made the SRAM clocks 50 to 80 ps late.

The fixes, all in the clock tree script:

* The builder's root buffer is moved under the port after the tree is built,
  so the port always drives the same short load.
* A weak buffer (BUFx4f) under the port drives the tiles' trunk, which puts the
  tile pins at about 230 ps, 15 ps inside the 245 ps limit.
* Each SRAM buffer sits beside the leaf buffer whose net it shares, and moves
  up the tree one level at a time until the SRAM is clocked within 15 ps of
  the registers' mean (late) arrival.

The flow's report reads the tile's internal insertion from its Liberty view
(135 to 184 ps), which is wider than the tile's real tree (163 to 176 ps in
flat timing), so its spread is pessimistic.

=============================================  =========  ==============  ==============
figure at SS (placement estimates)             limit      first tree      final tree
=============================================  =========  ==============  ==============
tile clock pins                                245 ps     210.5 to 212.1  228.9 to 230.4
top registers, late                                       up to 479       441.3 to 469.7
SRAM clock pins, late                                     up to 501.9     417.2 to 470.6
spread, Liberty tile insertion, late only      100 ps     134.0           104.5
spread, flat timing                            100 ps     103.7           73.6 (routed)
=============================================  =========  ==============  ==============

Flat timing on the routed top, with sign-off's extraction of both levels,
gives at SS:

.. code-block:: text

   FIGURE flat_func_ss_tile_flop_insertion_ps 354.2 (40512 tile flops)
   FIGURE flat_func_ss_clock_skew_ps 73.6 (45395 flops, 337.5 ps at
   u_tile[9].u_tile/g_lane[2].u_lane.form_noise[7]$_DFF_P_/CLK to 411.1 ps at
   u_gram.g_term[1].b_values[13]$_DFF_P_/CLK)
   FIGURE flat_func_ss_tile_pin_insertion_ps 181.7

The extracted clock nets are lighter than the flow's estimate (181.7 against
about 230 ps at the tile pins), so the insertion limits have more room than
the flow reports. The top's registers still arrive 40 to 60 ps after the
tiles' flops, because the estimate keeps the tile pins below 245 ps. Hold
repair therefore adds delay cells on the hops from tile 7 into ``u_turn`` and
from tile 15 into the tail register, where flat hold at FF is 44.3 and 54.0
ps.
