Release 1.5
===========

Release 1.5 builds release 1.4's design again from its RTL in an outline
derived from release 1.3's low-power tile (``musca_top_compact``;
``runs/musca_top_compact.rst``), and keeps releases 1.0 to 1.4 as they were.
It was built from a fresh clone of commit f3b85dc with an empty ``build/``, at
8 threads a run, one whole sign-off run at a time. Releases 1.0 to 1.3 were
built and signed off at f3b85dc. Later commits change none of their layout
sources, and their hand-offs, written at a0ae4b6, equal the committed
manifests (below). At 12:57, before any step of releases 1.4 and 1.5, the clone
was fast-forwarded to commit a0ae4b6, which holds the compact top's build,
configuration, record and pending row, so release 1.4's and 1.5's builds,
sign-off, checks, all five hand-offs and the release run are at a0ae4b6.

.. list-table::
   :header-rows: 1

   * - step (the build's steps log)
     - time
     - verdict
   * - ``make signoff`` (releases 1.0 and 1.1; layouts from an empty
       ``build/``)
     - 43 min
     - exit 0
   * - ``make signoff-g1229`` (release 1.2)
     - 26 min
     - exit 0
   * - ``make signoff-lp`` (release 1.3)
     - 24 min
     - exit 0
   * - ``make signoff-lp-eco`` (release 1.4)
     - 24 min
     - exit 0
   * - ``make signoff-compact`` (release 1.5: the compact top from release
       1.4's synthesis, its whole sign-off, ``make compact-checks`` and the
       power tables)
     - 23 min
     - exit 0
   * - ``make handoff``, ``handoff-g1229``, ``handoff-lp``,
       ``handoff-lp-eco``, ``handoff-compact``
     - under 1 min each
     - exit 0; 24, 24, 24, 12 and 12 files, each with ``MANIFEST.rst``
   * - ``signoff run signoff/musca_top_compact.toml --release``
     - 17 min
     - SIGNOFF FAIL on mutants alone, 31 checks passed, faults 13 of 13

Verdicts of the whole runs:

* ``make signoff``: ``musca_tile`` SIGNOFF PASS (29 checks), ``musca_top``
  and ``musca_top_eco`` SIGNOFF OPEN on their mutant tallies alone (30
  checks passed); every own check passed.
* ``make signoff-g1229``: ``musca_tile_g1229`` SIGNOFF PASS (30 checks),
  ``musca_top_g1229`` SIGNOFF OPEN on mutants alone (30 passed).
* ``make signoff-lp``: ``musca_tile_lp`` SIGNOFF PASS (30 checks),
  ``musca_top_lp`` SIGNOFF OPEN on mutants alone (30 passed).
* ``make signoff-lp-eco``: ``musca_top_lp_eco`` SIGNOFF OPEN on mutants alone
  (30 passed).
* ``make signoff-compact``: ``musca_top_compact`` SIGNOFF OPEN on mutants
  alone (30 checks passed, the record among them), and ``make
  compact-checks`` passed every check. Its routed DEF and picture are byte
  for byte the development build's, and its figures equal it: setup +39.3
  ps, hold +12.0 ps, 178.008 mW, 133,484.7 um2, wire 394,194 um.

The release run allows nothing open, so it ends SIGNOFF FAIL on the mutant
tally (25 of 30 against 26, the pending row ``musca_top_compact:mutants:all``)
with every other check passed (``runs/musca_top_compact_release.txt``). Its
thirteen planted faults were all caught, each on the derivative's own files:

* ``sram_gate_shut``: the testbench fails; ``sram_gate_open`` (the first
  SRAM gate's enable tied to 1 in the compact top's netlist): ``make
  check-sram-clock`` fails;
* ``eco_saturation_bit_rtl`` and ``_equiv``: rtl and equiv fail;
* ``die_too_wide`` (the compact DIEAREA widened) and ``channel_too_wide``:
  the utilization check fails; ``top_pin_moved``: ``make
  check-compact-pins`` fails;
* ``clock_wires_resistive``, ``tile_wires_resistive``, ``tile_gates_open``,
  ``turn_two_stages`` and the stand-ins' faults
  ``collector_mutant_changes_output`` and ``root_gate_test_pin_logic``.

Sign-off's ``--seed`` DRC draws were not run, and the release 1.0 and 1.1
configurations had no release run in this build (their last are in
``runs/release_1.0.rst`` and ``runs/release_1.1.rst``).

Releases 1.1 to 1.4 unchanged
-----------------------------

The release build's hand-offs of releases 1.1 to 1.4 were compared, file by
file, with the four committed manifests of date-free digests
(``flow/lib/manifest_compare.py``). The manifests of releases 1.1 and 1.2
(``runs/handoff_manifest.rst``, ``runs/handoff_g1229_manifest.rst``) were
written from the hand-offs that builds of f9ce936 and 85ca475 made in
checkouts of their own during the release 1.4 work; those of releases 1.3 and
1.4 are the ones committed with release 1.4.

===========================  ======================================  =========
hand-off                     committed manifest                      files
===========================  ======================================  =========
release 1.1 (f9ce936)        ``runs/handoff_manifest.rst``           24 of 24
release 1.2 (85ca475)        ``runs/handoff_g1229_manifest.rst``     24 of 24
release 1.3 (42b6590)        ``runs/handoff_lp_manifest.rst``        24 of 24
release 1.4 (f5e41fb)        ``runs/handoff_lp_eco_manifest.rst``    12 of 12
===========================  ======================================  =========

The release build's own comparison step read the manifests of the clone at
a0ae4b6, which did not yet hold those of releases 1.1 and 1.2, so it ended
without them; the table is the same comparison run afterwards against the
manifests committed on main. Release 1.0's top GDS has the digest
``49b092ed`` with dates zeroed, as in the release 1.3 and 1.4 records.
Release 1.5's own manifest is ``runs/handoff_compact_manifest.rst`` (the top's
GDS ``43c92a23`` with dates zeroed).

CI
--

``.ci/run`` on a clean clone of commit f1724f1 with an empty HOME ran beside
the release build and ended with exit 0 in 1,148 s (19.1 min). For release 1.5
it places the compact top from the committed tile views, runs the floorplan
and scan targets on it (``make check-compact-placed``), sign-off's lock and
design checks and its early checks on the placed layout. The compact top's
routing, whole run, own checks and release run are not in CI. An earlier run
at commit d1128aa failed at ``make check-compact-placed``, which read the
built tile abstract that a clean clone lacks; f1724f1 mends it.
