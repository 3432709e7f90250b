Runs
====

One row for each run that decided something. Slack is sign-off's where the
run reached it, else the flow's own report at that stage (SS setup, FF hold).
Overflow counts global-route gcell edges over their adjusted capacity. DRC is
the router's violations after fill; sign-off's deck is in the records. The
records beside this table give the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells, area
     - record
   * - tile, four lanes
     - f62f9c2
     - detailed placement
     - +40.8 ps
     - 0
     - -96 ps (guard not built)
     -
     -
     - 14,854 synthesized
     - ``musca_tile_first_placement.rst``
   * - tile, five lanes, core kept
     - d8b1532 (tree)
     - detailed placement
     - -6.3 ps
     - 
     - -91.7 ps (guard not built)
     -
     -
     - 19,341, 54.7%
     - ``musca_tile_core_size.rst``
   * - tile, route with uniform layer reserve
     - d8b1532 (tree)
     - global route
     -
     -
     -
     - 1 to 2
     -
     -
     - ``musca_tile_overflow.rst``
   * - tile, ECO judged on the router's extraction
     - d8b1532 (tree)
     - sign-off timing and layout
     - -36.6 ps
     -
     - +14.6 ps
     - 0
     - 0
     -
     - ``musca_tile_routed_timing.rst``
   * - tile, final flow
     - d8b1532
     - sign-off timing and layout
     - +45.1 ps
     - 0
     - +11.3 ps
     - 0
     - 0
     - 20,671, 57.7%
     - ``musca_tile_routed_timing.rst``
   * - top, first tree
     - before 5063392
     - clock tree
     - -118.9 ps
     - -2,494.7 ps
     - +14.9 ps
     -
     -
     - 25,498
     - ``musca_top_first_tree.rst``
   * - top, first route
     - before e6e35ce
     - detailed route
     - +39.7 ps (global route)
     -
     - +15.0 ps
     - 3
     - 4
     -
     - ``musca_top_routing.rst``
   * - top, balanced tree and final route
     - e6e35ce
     - sign-off timing and layout
     - +38.1 ps
     - 0
     - +13.3 ps
     - 5 (one track each)
     - 0
     - 27,109, 3,898.5 um2
     - ``musca_top_clock_tree.rst``, ``musca_top_signoff_timing_layout.rst``
   * - top, mutant baseline
     - before 5063392
     - sign-off mutants
     -
     -
     -
     -
     -
     -
     - ``musca_top_mutant_baseline.rst``
   * - top, first whole sign-off
     - 7937a7b
     - whole sign-off, 8 checks failed
     - +38.1 ps
     - 0
     - +13.3 ps
     - 5
     - 0
     - 27,109
     - ``musca_top_first_signoff.rst``
   * - tile, whole sign-off
     - 31f7b04
     - SIGNOFF PASS
     - +45.1 ps
     - 0
     - +11.3 ps
     - 0
     - 0 (deck: none beyond stock)
     - 20,671, 57.7%
     - ``musca_tile_signoff_five_lanes.txt``
   * - top, drop with the tiles' power
     - 175e3f3
     - sign-off power and IR
     -
     -
     -
     -
     -
     - 1.44% before, 1.18% after
     - ``musca_top_ir.rst``
   * - top, whole sign-off
     - 1466d60
     - whole sign-off, FAIL on port skew, mutants open
     - +36.3 ps
     - 0
     - +13.7 ps
     - 10 (one track each)
     - 0 (deck: none beyond stock)
     - 27,193, 3,937.5 um2
     - ``musca_top_signoff_five_lanes.txt``, ``flat_timing_five_lanes.txt``,
       ``views_vs_flat_five_lanes.rst``
   * - tile, six lanes, whole sign-off
     - df0b001
     - SIGNOFF PASS
     - +11.7 ps
     - 0
     - +8.6 ps
     - 0
     - 0 (deck: none beyond stock)
     - 21,970, 57.1%
     - ``musca_tile_six_lanes.rst``, ``musca_tile_signoff.txt``
   * - top, outline A (plan as at five lanes), six-lane tile
     - before 284edcb
     - placement
     - +43.7 ps
     - 0
     -
     -
     -
     - 3.35:1, 128,811 um2
     - ``musca_top_aspect.rst``
   * - top, outline B (north band)
     - before 284edcb
     - placement
     - +56.5 ps
     - 0
     -
     -
     -
     - 3.10:1, 139,455 um2
     - ``musca_top_aspect.rst``
   * - top, first six-lane route
     - before 284edcb
     - sign-off timing groups
     - +33.8 ps
     - 0
     - +13.5 ps
     - 4 (4 tracks)
     - 0
     - port skew 50.4 ps
     - ``musca_top_closure.rst``
   * - top, bank gap, fixed turn slots, branch balance
     - 284edcb
     - sign-off timing groups
     - +34.8 ps
     - 0
     - +12.7 ps
     - 0
     - 0
     - port skew 15.0 ps
     - ``musca_top_closure.rst``
   * - top, six lanes, whole sign-off
     - 913721f
     - SIGNOFF OPEN (mutants)
     - +34.8 ps
     - 0
     - +12.7 ps
     - 0
     - 0 (deck: none beyond stock)
     - 27,193, 4,013.0 um2
     - ``musca_top_signoff.txt`` and ``flat_timing.txt`` as of commit b302132,
       ``views_vs_flat.rst``
   * - both levels from a fresh checkout, ``make signoff``
     - 4d67b6d (own checks at 8da0136)
     - tile SIGNOFF PASS, top SIGNOFF OPEN (mutants), own checks pass
     - +11.7 ps, +34.8 ps
     - 0
     - +8.6 ps, +12.7 ps
     - 0
     - 0 (deck: none beyond stock)
     - figures as the two rows above (record check 22 of 22)
     - ``musca_top_closure.rst``
   * - top mutants alone at patience 16 and 64
     - b302132
     - ``--only mutants``: 25 of 30 at both, limits unchanged
     -
     -
     -
     -
     -
     -
     - ``musca_top_mutant_patience.rst``
   * - tile, ``rst_n`` minimum -60 ps
     - 2038a5b (layout of 7c5d4a8)
     - whole sign-off: SIGNOFF FAIL (``sdc``, budget still declared at -100 ps)
     - +40.8 ps
     - 0
     - +13.8 ps
     - 0
     - 0 (deck: none beyond stock)
     - 22,019, 2,962.8 um2
     - ``musca_tile_reset_budget.rst``
   * - release 1.0: fresh checkout, ``make signoff``, ``make handoff``, release runs
     - 6160c92
     - tile SIGNOFF PASS, top SIGNOFF OPEN (mutants), own checks pass; release runs: tile SIGNOFF PASS (faults 4 of 4), top SIGNOFF FAIL (mutants; faults 8 of 8)
     - +40.8 ps, +57.4 ps
     - 0
     - +13.8 ps, +11.4 ps
     - 0
     - 0 (deck: none beyond stock)
     - tile 22,019, 2,962.8 um2; top 3,959.3 um2 of cells
     - ``release_1.0.rst``, ``musca_tile_signoff.txt``, ``musca_top_signoff.txt``,
       ``flat_timing.txt``
   * - ECO, first whole sign-off of the back-off on the development build
     - development tree before the last two fixes, not committed in that form
     - whole sign-off: SIGNOFF FAIL (``frozen``: 4 cells moved; ``goals``;
       ``record``: no row yet; ``mutants`` 25 of 30); equivalence, rtl,
       gatesim, DRC, LVS and slack pass
     - +57.4 ps
     - 0
     - +10.2 ps
     - 0
     - 0 (deck: none beyond stock)
     - top 3,979.4 um2 of cells; 381 added, 261 removed
     - ``musca_top_eco.rst``
   * - ECO, neighbours locked during the hold padding
     - development tree with the sources of f9ce936, before they were committed
     - ``--only frozen,slack,routing,goals``: frozen passes (0 moved), slack
       and routing pass
     - +57.4 ps
     - 0
     - +10.8 ps
     - 0
     - 0
     - 381 added, 261 removed, 1 resized, 1,285 nets
     - ``musca_top_eco.rst``
   * - release 1.1: fresh checkout, ``make signoff``, ``make handoff``, release runs
     - f9ce936
     - tile SIGNOFF PASS, top SIGNOFF OPEN (mutants), ECO SIGNOFF OPEN
       (mutants), own checks pass on both tops; release runs: tile SIGNOFF
       PASS (faults 4 of 4), ECO SIGNOFF FAIL (mutants; faults 10 of 10)
     - +40.8 ps, +57.4 ps, ECO +57.4 ps
     - 0
     - +13.8 ps, +11.4 ps, ECO +10.8 ps
     - ECO: 1 gcell edge one track over, free tracks
     - 0 (deck: none beyond stock)
     - ECO: 381 added, 261 removed, 1 resized, 0 moved, 1,285 nets
     - ``release_1.1.rst``, ``musca_top_eco_signoff.txt``,
       ``musca_top_eco_release.txt``, ``musca_tile_release_1.1.txt``
   * - grade tile, first run at 813.8 ps
     - development tree of 1e07132 (the same flow)
     - whole sign-off: 29 passed, ``record`` without a row; then SIGNOFF
       PASS with ``--record``
     - +40.4 ps
     - 0
     - +12.8 ps
     - 0
     - 0 (deck: none beyond stock)
     - 21,928 cells, 15.5% SLVT, 57.2%
     - ``musca_g1229.rst``
   * - grade top, attempt 1: release 1.1's top settings
     - development tree of 554f75f
     - global route
     - +18.0 ps (before repair)
     - 0
     - +15.0 ps
     - 5 edges one track over (turnaround strip)
     -
     - 324 hold cells in the turnaround strip
     - ``musca_g1229.rst``
   * - grade top, attempt 2: no skew on purpose
     - development tree of 554f75f with ``clock_max_skew 0``
     - detailed route: 0 violations; pins not release 1.1's (195 of 246 moved)
     - +25.8 ps (global route)
     - 0
     - +15.0 ps
     - 0
     - 0
     - 2,700 hold cells
     - ``musca_g1229.rst``
   * - grade top, attempt 3: pins from release 1.1, turnaround gate 4 moves
     - scratch copy of the flow, with the pins from release 1.1's abstract as in 07068a7
     - global route
     - +38.6 ps (after repair)
     - 0
     - +15.0 ps
     - 1 edge one track over (between SRAM banks)
     -
     - 1,704 hold cells
     - ``musca_g1229.rst``
   * - grade top, attempt 4: density 0.70
     - 07068a7
     - whole sign-off: 29 passed, ``mutants`` 25 of 30, ``record`` without a
       row; then ``--record``
     - +58.4 ps
     - 0
     - +11.3 ps
     - 0
     - 0 (deck: none beyond stock)
     - 17,123 synthesized, 1,892 hold cells
     - ``musca_g1229.rst``
   * - release 1.2: fresh checkout, ``make signoff-g1229``, ``make handoff-g1229``,
       release runs, ``make signoff``, ``make handoff``
     - 85ca475
     - grade tile SIGNOFF PASS, grade top SIGNOFF OPEN (mutants), own checks
       pass; release runs: grade tile SIGNOFF PASS (faults 4 of 4), grade top
       SIGNOFF FAIL (mutants; faults 11 of 11); releases 1.0 and 1.1: see the
       record
     - tile +40.4 ps, top +58.4 ps
     - 0
     - tile +12.8 ps, top +11.3 ps
     - 0 at both grade levels
     - 0 (deck: none beyond stock)
     - tile 21,928 cells; top 17,123 synthesized
     - ``release_1.2.rst``, ``musca_tile_g1229_signoff.txt``,
       ``musca_top_g1229_signoff.txt``, ``flat_timing_g1229.txt``,
       ``handoff_g1229_manifest.rst``
   * - low-power tile, A1: clock gates inferred (241 gates of up to 6 bits)
     - development tree before 2044735 (release 1.1's tree, budgets and
       outline)
     - final; ``--only power,slack``
     - +45.9 ps
     - 0
     - +12.9 ps
     - 0
     - 0
     - 20,114 cells, 54.7%, 9.692 mW (flat 228.39 mW)
     - ``musca_lp.rst``
   * - low-power tile, tree, budgets and recovery (tv1 to tv3, tb3, tb4, ts4,
       tc1 to tc3)
     - scratch copies of the development tree
     - final; ``--only power,slack``
     - +38.3 to +49.2 ps
     - 0
     - +11.5 to +13.6 ps
     - 0
     - 0
     - 54.0% to 55.1%; 9.340 to 9.656 mW
     - ``musca_lp.rst``
   * - low-power tile in its new outline (tn1), then banks of up to 32 bits
       and density 0.75 (tp1, tg32, tg256, tq75, tq75g)
     - 2044735 (tn1), scratch copies for the others
     - final; ``--only power,slack``; tn1 and tq75g's settings whole
       sign-off SIGNOFF PASS with ``--record``
     - +35.6 to +44.6 ps
     - 0
     - +11.1 to +13.2 ps
     - 0 (a trial with a heavier weight on power overflowed one gcell edge
       and was dropped)
     - 0
     - 56.5% to 58.5%; 8.855 to 9.402 mW
     - ``musca_lp.rst``
   * - low-power top, first build
     - 2044735
     - whole sign-off: ``electrical`` failed (``est_valid`` met logic with no
       port buffer), ``mutants`` 25 of 30
     - +50.0 ps
     - 0
     - +13.0 ps
     - 0
     - 0 (deck: none beyond stock)
     - 201.1 to 207.7 mW
     - ``musca_lp.rst``
   * - low-power top with port buffers on every data input
     - development tree between 2044735 and 6ae0ef4
     - ``make check-utilization``: turnaround hops up to 110 um against
       104.3 um (the slots filled the freed length); then sign-off stopped
       at ``parasitics`` (98 nets of buffers named with brackets)
     - +32.9 ps (flow)
     - 0
     - +14.9 ps (flow)
     - 0
     - 0
     -
     - ``musca_lp.rst``
   * - low-power top, turnaround in its strip, buffer names without brackets
     - 6ae0ef4
     - whole sign-off: SIGNOFF OPEN (mutants 25 of 30); own checks pass
     - +46.3 ps
     - 0
     - +13.4 ps
     - 0
     - 0 (deck: none beyond stock)
     - 16,723 synthesized, 2,349 hold cells, 201.14 mW
     - ``musca_lp.rst``
   * - release 1.3: fresh checkout, layouts, ``make signoff``, ``make
       handoff``, ``make signoff-g1229``, ``make handoff-g1229``, ``make
       signoff-lp``, ``make handoff-lp``, release runs of the low-power build
     - 4ab6853, fast-forwarded to 42b6590 before the low-power sign-off
     - low-power tile SIGNOFF PASS, top SIGNOFF OPEN (mutants), own checks
       pass; release runs: tile SIGNOFF PASS (faults 6 of 6), top SIGNOFF
       FAIL (mutants; faults 11 of 11); releases 1.0 to 1.2 as before, their
       hand-offs equal to those of f9ce936 and 85ca475
     - tile +36.6 ps, top +46.3 ps
     - 0
     - tile +11.3 ps, top +13.4 ps
     - 0 at both low-power levels
     - 0 (deck: none beyond stock)
     - tile 16,714 and top 16,723 synthesized; 8.997 and 201.14 mW
     - ``release_1.3.rst``, ``musca_tile_lp_signoff.txt``,
       ``musca_top_lp_signoff.txt``, ``musca_tile_lp_release.txt``,
       ``musca_top_lp_release.txt``, ``flat_timing_lp.txt``,
       ``handoff_lp_manifest.rst``
   * - SRAM gate ECO, first: ICGx8DC_SL gates, enables from the nearest copy
       of ``ce``, delay cells at every endpoint under 10 ps of hold
     - working tree before 57802f7 (the scripts then differed in the hold
       margin and the delay cells' places)
     - whole sign-off: SIGNOFF FAIL (electrical: two delay cells about
       100 um from their loads, slew 0.35 ns; frozen: the eight macros
       counted as clock tree changes; mutants 25 of 30)
     - +14.4 ps
     - 0
     - +3.3 ps
     - 0
     - 0 (deck: none beyond stock)
     - 31 added, 8 removed; 177.75 mW
     - ``musca_top_lp_eco.rst``
   * - SRAM gate ECO: delay cells beside their pins only where hold fell,
       enable buffer beside its driver, the macros in the frozen exceptions
     - 27f2eab
     - whole sign-off with ``--record``: SIGNOFF OPEN (mutants 25 of 30);
       own checks pass
     - +13.4 ps
     - 0
     - +6.8 ps
     - 0
     - 0 (deck: none beyond stock)
     - 51 added, 8 removed, 0 moved; 177.74 mW
     - ``musca_top_lp_eco.rst``
   * - release 1.4: fresh checkout, ``make signoff``, ``make
       signoff-g1229``, ``make signoff-lp``, ``make signoff-lp-eco``, the four
       hand-offs, release run of the ECO's top; hand-offs of f9ce936, 85ca475
       and 42b6590 built again and compared
     - 27f2eab, fast-forwarded to f5e41fb before any release 1.4 step
     - ECO top SIGNOFF OPEN (mutants), own checks pass; release run SIGNOFF
       FAIL (mutants; faults 13 of 13); releases 1.0 to 1.3 as before, their
       hand-offs equal to those of their own commits
     - +13.4 ps
     - 0
     - +6.8 ps
     - 0 (the ECO's incremental route)
     - 0 (deck: none beyond stock)
     - 16,702 synthesized, 51 added, 8 removed; 177.74 mW
     - ``release_1.4.rst``, ``musca_top_lp_eco_signoff.txt``,
       ``musca_top_lp_eco_release.txt``, ``flat_timing_lp_eco.txt``,
       ``handoff_lp_manifest.rst``, ``handoff_lp_eco_manifest.rst``
   * - compact top, release 1.3's settings in the derived outline
     - cfcf6bd (settings before the trials)
     - global route, stopped: 3 gcell edges a track over on M3 in the
       channel between the second and third estimate stacks
     - +20.2 ps (tree, estimate)
     - 0
     - +15.0 ps (tree)
     - 3 edges
     - not routed
     - 16,702 synthesized; 643.734 x 207.36 um
     - ``musca_top_compact.rst``
   * - compact top, seven trials of density, M3 held back and the placer's
       routability aim
     - cfcf6bd
     - global route; two trials without overflow routed clean
     - +23.8 to +27.3 ps (tree)
     - 0
     - +15.0 ps (tree)
     - 0 to 5 edges
     - 0 (the two routed)
     - 643.734 x 207.36 um
     - ``musca_top_compact.rst``
   * - compact top: target density 0.70, M3 held back 10%
     - cfcf6bd, whole sign-off with ``--record`` at 58b6971
     - whole sign-off: SIGNOFF OPEN (mutants 25 of 30); own checks pass
     - +39.3 ps
     - 0
     - +12.0 ps
     - 0
     - 0 (deck: none beyond stock)
     - 133,485 um2; 178.01 mW
     - ``musca_top_compact.rst``, ``musca_top_compact_signoff.txt``,
       ``flat_timing_compact.txt``
   * - release 1.5: fresh checkout, ``make signoff``, ``make
       signoff-g1229``, ``make signoff-lp``, ``make signoff-lp-eco``, ``make
       signoff-compact``, the five hand-offs, release run of the compact top;
       hand-offs of releases 1.1 to 1.4 compared with their committed
       manifests
     - f3b85dc, fast-forwarded to a0ae4b6 before any release 1.4 or 1.5 step
     - compact top SIGNOFF OPEN (mutants), own checks pass; release run
       SIGNOFF FAIL (mutants; faults 13 of 13); releases 1.0 to 1.4 as
       before, their hand-offs equal to the manifests
     - +39.3 ps
     - 0
     - +12.0 ps
     - 0
     - 0 (deck: none beyond stock)
     - 16,702 synthesized; 133,485 um2; 178.01 mW
     - ``release_1.5.rst``, ``musca_top_compact_release.txt``,
       ``handoff_compact_manifest.rst``
