The 1,228.8 MHz grade: building and closing
===========================================

Development builds of the grade (``GRADE=g1229``) on the machine's build
folder, before the release build. Release 1.1's short paths, read from a rebuild of release 1.1 at the start
of the work, are in ``release_1.1_short_paths.rst``; the same
listing on the grade's routed levels is ``g1229_short_paths.rst``. Figures
marked "flow" are the flow's own timing on placement estimates or its own
extraction; "sign-off" figures are from whole sign-off runs.

Tile
----

The first synthesis for 813.8 ps (the SDC's clock, the release's synthesis
script and settings) went through the release's layout flow in release 1.1's
core, with the grade's link and reset budgets, and met every target; no
second attempt was needed on any class.

=========================================  ===============  ===============
figure                                     release 1.1      grade, first
                                           (904.2 ps)       run (813.8 ps)
=========================================  ===============  ===============
synthesized cells                          18,083           18,834
cells in the routed tile                   22,019           21,928
SLVT share of cells                        9.7%             15.5%
utilization, routed (own check)            57.2%            57.2%
setup at SS, sign-off                      +40.8 ps         +40.4 ps
hold at FF, sign-off                       +13.8 ps         +12.8 ps
clock insertion / skew, sign-off           --               157.6 / 10.6 ps
static IR drop, sign-off                   0.273%           0.288%
power, tile workload at its clock          10.9 mW          12.1 mW
=========================================  ===============  ===============

Path classes of the tile at 813.8 ps (flow extraction, SS), against release
1.1's slack less the 90.4 ps that the period loses:

===================================  =============  ===========  ==========
class                                release 1.1    release 1.1  grade
                                     at 904.2 ps    less 90.4    813.8 ps
===================================  =============  ===========  ==========
lane multiply into the accumulators  +40.0          -50.4        +40.9
u_acc to u_acc                       +40.6          -49.8        +48.9
g_lane to g_lane                     +42.4          -48.0        +42.2
u_gram to u_gram                     +47.0          -43.4        +42.1
link_in port (grade budget 340 ps)   +96.1 (200)    --           +52.4
link_out port (grade budget 490 ps)  +226.1 (310)   --           +79.3
rst_n (grade budget 380 ps)          +100.8 (450)   +10.4        +271.4
===================================  =============  ===========  ==========

The lane paths closed through synthesis for the shorter period, which spent
SLVT on them (15.5% of cells against the 32% ceiling) and shortened them by
about 95 ps of cell delay (796.8 to 702.1 ps on the worst lane path). The
link_in paths closed because the grade's hold budget of -30 ps no longer asks
for 325 ps of delay cells behind the pin.

Top
---

The top was judged at the clock tree and global route. Each attempt below
started from the grade's synthesized top with the grade tile's views.

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 1: release 1.1's settings
     - attempt 2: no skew on purpose
     - attempt 2 with release 1.1's pins
     - attempt 3: turnaround gate 4 moves
     - attempt 4: density 0.70
   * - tree levels / builder's latency (ps)
     - 16 / 458-468
     - 14 / 392-403
     - --
     - --
     - --
   * - top port registers' mean arrival (ps)
     - 489
     - 438
     - 458
     - 458
     - 392
   * - turnaround flops against the tiles' 408 ps
     - 480
     - 429
     - 446
     - 425
     - 393
   * - hold cells in the turnaround strip / on the turnaround register's inputs
     - 324 / --
     - 229 / 222
     - --
     - -- / 0
     - -- / 0
   * - global route
     - 5 edges over
     - clean
     - 1 edge over
     - 1 edge over
     - clean
   * - worst setup after global route repair
     - +18.0 ps (before repair)
     - +25.8 ps
     - --
     - +38.6 ps
     - +50.1 ps

* Attempt 1, release 1.1's top settings: at 813.8 ps the tree builder spent
  its 40 ps skew limit on timing and built 16 levels, so the top's registers
  came 80 ps after the tiles' flops. The turnaround register then captured
  tile 7's outputs late, hold repair put 324 delay cells into the 12 um
  turnaround strip, and five gcell edges there ran a track over.
* Attempt 2, no skew on purpose (``clock_max_skew 0``): 14 levels and the
  release's latency; the global route was clean. Its pins, placed by the pin
  placer for the grade's netlist, broke the frozen pins: 195 of 246 had
  moved. With every pin placed from release 1.1's abstract, the placement
  changed, the register tree's mean rose to 458 ps, and one gcell edge in the
  control column (x 63.3 um, y 88 um) ran a track over.
* Attempt 3, the turnaround's gate moved up to four levels: the turnaround
  flops came to 425 ps and their hold cells went, but one edge between the
  SRAM banks (x 62.7 um, y 99.2 um) stayed a track over. Holding back less
  of M3 (0.10 in place of 0.15) moved the overflow to x 61.0 um and was not
  kept.
* Attempt 4, placement density 0.70: the column's logic spread out of the
  gap between the SRAM banks, the global route had no overflow, and the
  register tree's mean came to 392 ps, the turnaround's flops at 393 ps
  after one move. This is the grade's flow.

The grade's top then signed off on every check but its mutant tally in its
first whole run (setup +58.4 ps at SS, hold +11.3 ps at FF, port register
skew 20.9 ps against 40.7 ps, clock skew 51.7 ps, IR drop 1.331%, power
255.1 mW), and flat timing of both levels passed every hop (table in
``release_1.2.rst``).
