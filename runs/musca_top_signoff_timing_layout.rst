musca_top: routed top through sign-off timing and layout
========================================================

These are the first tops to reach a routed database and GDS on the real tile
and the RTL with the turnaround register. Sign-off ran with ``--only
timing,layout`` on ``build/musca_top/6_final.def`` and ``6_final.gds``, three
times.

Three changes made the first of these runs possible. Synthesis now works
against 127 ps of setup uncertainty on ``clk`` instead of 27 ps, so placement
and the tree start with margin. The hops from the column into the tiles'
``scan_in`` pins are cut in ``func`` only. The SDC gives the reason, and the
tile's netlist is proved to read ``scan_in`` only through SI pins of scan flops
whose SE follows ``scan_en``. That removed the 120 ps setup miss at tile 8,
while ``shift`` still times those hops (8.5 ns of setup slack and 377 ps of
hold slack at SS on the clock tree database). The clock tree and routing
changes are in their own records.

In the first run every timing and layout check passed, but power and IR drop
stopped on the configuration (``power.workload is plusargs, or one of the
bench's runs``), which was mended outside this flow before the second run.

The second run came from a rerun of the flow after small script clean-ups,
and failed on slew:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_turn.result[42]$_DFF_P_/D 0.2126 ns
           (at most 0.2), hold21079/Y 0.2119 ns (at most 0.2)

Hold repair had put a delay cell on the hop from tile 7 into ``u_turn``, and
that weak cell drove the rest of the 90 um hop. The flow's own limit report
listed 17 such pins on 9 nets. The ECO stage now puts a BUFx4f after the
driver of every net with a slew miss, then legalizes and routes only the new
cells' nets. Our first attempt, a general ``repair_design`` in the ECO stage,
buffered 718 long wires and took the estimated setup WNS from +23.5 to -58.1
ps, so it was dropped. The third run passed every check.

=========================================  ==========  ==========  ==========  ==========
figure                                     limit       first run   second run  third run
=========================================  ==========  ==========  ==========  ==========
setup WNS, func, SS                        0           +27.7 ps    +38.1 ps    +38.1 ps
setup WNS, func, TT                        0           +168 ps     +173 ps     +173 ps
setup WNS, func, FF                        0           +229 ps     +233 ps     +233 ps
hold WNS, func, FF                         0           +13.9 ps    +13.3 ps    +13.3 ps
setup WNS, shift, SS                       0           +4,553 ps   +4,549 ps   +4,549 ps
hold WNS, shift, FF                        0           +13.9 ps    +13.3 ps    +13.3 ps
slew misses                                0           0           2           0
router violations                          0           0           0           0
power, workload                                        not run     57.6 mW     57.6 mW
static IR drop, VDD / VSS                  1.2%        not run     pass        0.76 / 0.80%
=========================================  ==========  ==========  ==========  ==========

.. code-block:: text

   SIGNOFF PARTIAL musca_top (not signed off): 14 passed; not applicable: antenna; ...
   figures: die_area_um2=1.2002e+05 core_area_um2=1.1824e+05 cell_area_um2=3898.5
   wire_length_um=4.0442e+05 power_mw=57.589 period_ns=0.9042 setup_slack_ns=0.038112
   hold_slack_ns=0.01329 timed_endpoints=33197 exceptions=9 excepted_endpoints=462

The worst setup path at SS is inside the channel Gram unit, and the worst
hold paths at FF (13.3 ps) sit at the flow's hold margin of 15 ps. The power
and IR drop figures rest on the SRAMs' 3 mW each and the tile's Liberty, so
they are estimates.

Not run here: drc, lvs, levels and the testbench groups, which belong to the
full sign-off. The fakeram macros have no layout in the platform, so the GDS
holds only their outlines on the boundary layer, and sign-off takes them as
black boxes.
