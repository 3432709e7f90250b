Release 1.3
===========

Release 1.3 adds the low-power build of release 1.1's design
(``musca_tile_lp``, ``musca_top_lp``, ``GRADE=lp``; ``runs/musca_lp.rst``)
and keeps releases 1.0, 1.1 and 1.2 as they were. It was built from a fresh
clone of commit 4ab6853 with an empty ``build/``, at 8 threads a run. At
01:27, while ``make signoff`` of releases 1.0 and 1.1 ran and before any
sign-off or check of the low-power build, the clone was fast-forwarded to
commit 42b6590, which changes only the low-power top's idle power fault
(``signoff/musca_top_lp.toml``, ``tests/faults/open_tile_gates.py``) and the
run table; the low-power layouts had been built from 4ab6853, whose inputs to
them are the same. So every low-power sign-off, check, hand-off and release
run is at 42b6590, and releases 1.0 to 1.2 at both.

.. list-table::
   :header-rows: 1

   * - step (steps.txt of the build)
     - time
     - verdict
   * - ``make tile top eco`` beside ``make GRADE=lp tile top``
     - 4 min
     - exit 0 (both)
   * - ``make GRADE=g1229 tile top`` beside ``make signoff``
     - 5 min
     - exit 0
   * - ``make signoff`` (releases 1.0 and 1.1)
     - 43 min
     - exit 0
   * - ``make handoff`` (release 1.1)
     - 5 s
     - exit 0, 24 files and ``MANIFEST.rst``
   * - ``make signoff-g1229``
     - 22 min
     - exit 0
   * - ``make handoff-g1229``
     - 8 s
     - exit 0, 24 files and ``MANIFEST.rst``
   * - ``make signoff-lp``
     - 24 min
     - exit 0
   * - ``make handoff-lp``
     - 7 s
     - exit 0, 24 files and ``MANIFEST.rst``
   * - ``signoff run signoff/musca_tile_lp.toml --release``
     - 6 min
     - SIGNOFF PASS, 31 checks, faults 6 of 6
   * - ``signoff run signoff/musca_top_lp.toml --release``
     - 19 min
     - SIGNOFF FAIL on mutants, 31 checks passed, faults 11 of 11

Verdicts of the whole runs:

* ``make signoff``: ``musca_tile`` SIGNOFF PASS (29 checks), ``musca_top``
  SIGNOFF OPEN and ``musca_top_eco`` SIGNOFF OPEN, each on its mutant tally
  alone (30 checks passed); every own check passed, on both tops.
* ``make signoff-g1229``: ``musca_tile_g1229`` SIGNOFF PASS (30 checks),
  ``musca_top_g1229`` SIGNOFF OPEN on mutants alone (30 passed); every own
  check passed.
* ``make signoff-lp``: ``musca_tile_lp`` SIGNOFF PASS (30 checks: among them
  the frozen table against release 1.1's tile, keeping ports and pin order,
  the rebuilt views, equivalence, power at 8.9967 mW against the goal of
  9.80 mW and the die area under 5,556 um2); ``musca_top_lp`` SIGNOFF OPEN on
  its mutant tally alone (30 passed, power 201.14 mW against 214.3 mW,
  release 1.1's outline from both sides). Every own check passed: flat timing
  in both modes at SS and FF, views against flat, link tracks, SLVT share,
  utilization and the top's layout rules, idle power, the tiles' currents,
  the top's pins against release 1.1's abstract, the grid estimate, scan
  shift of the tile and the top, the four-state reset simulation, link
  latency, the proof of the placed tile with synthesis's hints, reset
  through the gates, and the power tables.

Release runs of the low-power build:

* ``musca_tile_lp``: SIGNOFF PASS, 31 checks, its six faults caught: an
  inferred gate held shut fails the proof, the root gate held shut fails the
  reset through the gates, and the utilization, link track, SLVT share and
  scan chain faults of the grade, aimed at the low-power build.
* ``musca_top_lp``: SIGNOFF FAIL on its mutant tally alone (the row of
  ``signoff/pending`` does not stand at a release), 31 checks passed and its
  eleven faults caught: the wrong saturation patch in both the rtl and the
  equiv check, the aspect and channel checks, the flat skew, the views
  against flat, idle power with every gate of the tile open, link latency,
  the top's pins against release 1.1's abstract, and the two survivor
  stand-ins.

Releases 1.0, 1.1 and 1.2 unchanged
-----------------------------------

The hand-offs of this build against those built from commit f9ce936
(release 1.1) and commit 85ca475 (release 1.2), each earlier in a checkout of
its own: every netlist, Liberty view, LEF and constraint file byte for byte
equal; the SPEF files equal but for the extractor's ``*DATE`` line where that
differs; the GDS files equal once the stream's dates are zeroed
(``flow/lib/gds_digest.py``).

.. list-table::
   :header-rows: 1

   * - hand-off
     - files
     - equal
     - GDS, dates zeroed
   * - release 1.1 (``make handoff``)
     - 24
     - 24
     - tile ae0fc64e..., ECO top c24cd99f...
   * - grade g1229 (``make handoff-g1229``)
     - 24
     - 24
     - tile 61cb0565..., top 10b7b993...

Release 1.0's rebuilt top (``build/musca_top/6_final.gds``) has the digest
49b092ed... with dates zeroed, as the build from f9ce936.

The low-power build
-------------------

Figures of ``make signoff-lp`` (excerpts ``musca_tile_lp_signoff.txt``,
``musca_top_lp_signoff.txt``, ``flat_timing_lp.txt``; the hand-off's
manifest ``handoff_lp_manifest.rst``). They equal those of the development
build recorded in ``musca_lp.rst`` to the last digit.

=========================================  ===============  ===============
figure                                     release 1.1      release 1.3
=========================================  ===============  ===============
tile power, its own workload               10.896 mW        8.997 mW
tiles' load power, top's workload, flat    250.32 mW        221.77 mW
top power, TT workload                     231.83 mW        201.14 mW
top's own cells                            8.571 mW         8.292 mW
tile setup at SS / hold at FF              +40.8 / +13.8    +36.6 / +11.3
tile utilization, routed                   57.2%            56.5%
tile SLVT share                            9.7%             14.1%
tile IR drop                               0.273%           0.267%
tile clock latency / skew, SS              156.5 / 11.2     175.9 / 20.9
tile clock slew at a register, TT          --               51.2 ps (60)
top setup at SS / hold at FF               +57.4 / +10.8    +46.3 / +13.4
top port register skew                     26.0 ps          14.6 ps
top IR drop                                1.196%           1.087%
top SLVT share                             10.0%            3.7%
flat link hop setup / hold                 +65.4 / --       +326.2 / +83.7
flat turnaround setup / hold               +72.0 / +53.4    +126.2 / +45.6
flat head to tile 0 setup / hold           +82.2 / --       +338.4 / +71.3
flat reset setup / hold                    +243.2 / --      +318.7 / +60.1
skew across the hierarchy, SS              64.7 ps          71.6 ps
insertion to a tile flop, SS               370.3 ps         401.1 ps
views against flat                         11.7 ps          11.3 ps
idle power of the engine                   1.32%            1.42%
link latency                               17 cycles        17 cycles
=========================================  ===============  ===============

Flat setup figures are at SS and hold at FF; "--" marks a figure that
release 1.1's record did not list. The low-power top's abstract has the
sha256 of release 1.1's (``ade3443f...``), and ``make check-top-pins
GRADE=lp`` found the outline and all 246 pins equal.
