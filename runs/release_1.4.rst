Release 1.4
===========

Release 1.4 adds a clock gate in front of each SRAM of release 1.3's top, as
a power ECO on its routed database (``musca_top_lp_eco``;
``runs/musca_top_lp_eco.rst``), and keeps releases 1.0 to 1.3 as they were.
It was built from a fresh clone of commit 27f2eab with an empty ``build/``,
at 8 threads a run, one whole sign-off run at a time. Releases 1.0 to 1.3
were signed off at 27f2eab. At 07:10, before any step of release 1.4, the
clone was fast-forwarded to commit f5e41fb, which changes only documents,
the run table and the title line of the SRAM timing listing; so the ECO,
its sign-off, its checks, all four hand-offs and the release run are at
f5e41fb.

.. list-table::
   :header-rows: 1

   * - step (the build's steps log)
     - time
     - verdict
   * - ``make signoff`` (releases 1.0 and 1.1; layouts from an empty
       ``build/``)
     - 56 min
     - exit 0
   * - ``make signoff-g1229`` (release 1.2)
     - 29 min
     - exit 0
   * - ``make signoff-lp`` (release 1.3)
     - 29 min
     - exit 0
   * - ``make signoff-lp-eco`` (release 1.4: the twice-patched copy, its
       synthesis, the ECO, its whole sign-off, ``make lp-eco-checks`` and the
       power tables)
     - 23 min
     - exit 0
   * - ``make handoff``, ``make handoff-g1229``, ``make handoff-lp``
     - 14 s each
     - exit 0, 24 files and ``MANIFEST.rst`` each
   * - ``make handoff-lp-eco``
     - 9 s
     - exit 0, 12 files and ``MANIFEST.rst``
   * - ``signoff run signoff/musca_top_lp_eco.toml --release``
     - 17 min
     - SIGNOFF FAIL on mutants alone, 31 checks passed, faults 13 of 13

``make signoff`` ran beside CI and beside the builds of the earlier
releases' hand-offs below, which made it slower than release 1.3's 43 min.

Verdicts of the whole runs:

* ``make signoff``: ``musca_tile`` SIGNOFF PASS (29 checks), ``musca_top``
  and ``musca_top_eco`` SIGNOFF OPEN on their mutant tallies alone (30
  checks passed); every own check passed.
* ``make signoff-g1229``: ``musca_tile_g1229`` SIGNOFF PASS (30 checks),
  ``musca_top_g1229`` SIGNOFF OPEN on mutants alone (30 passed); every own
  check passed.
* ``make signoff-lp``: ``musca_tile_lp`` SIGNOFF PASS (30 checks),
  ``musca_top_lp`` SIGNOFF OPEN on mutants alone (30 passed); every own
  check, the proof of the placed tile with synthesis's hints
  (``equivalence: proved``) and ``make reset-gates`` passed.
* ``make signoff-lp-eco``: ``musca_top_lp_eco`` SIGNOFF OPEN on mutants alone
  (30 checks passed, the record among them); ``make lp-eco-checks`` passed
  every check (excerpts ``runs/musca_top_lp_eco_signoff.txt`` and
  ``runs/flat_timing_lp_eco.txt``). The ECO's routed DEF, its picture and its
  SRAM timing listings are byte for byte those of the development build that
  ``runs/musca_top_lp_eco.rst`` describes, so its figures hold for this
  build: 177.743 mW, setup +13.4 ps, hold +6.8 ps, 51 cells added, 8
  removed, 0 moved.

The release run allows nothing open, so it ends SIGNOFF FAIL on the mutant
tally (25 of 30 against 26, the pending row ``musca_top_lp_eco:mutants:all``)
with every other check passed (``runs/musca_top_lp_eco_release.txt``). Its
thirteen planted faults were all caught:

* ``sram_gate_shut`` (the curve store's gate held shut in the gates' patch):
  the testbench fails, report 0 word 0 0x00000e52 against 0x00000e59;
* ``sram_gate_open`` (the first SRAM gate's enable tied to 1 in the ECO's
  netlist): ``make check-sram-clock`` fails;
* ``eco_saturation_bit_rtl`` and ``_equiv`` (a wrong back-off patch): rtl and
  equiv fail on ``u_selector.backed_off[0]``;
* the own checks across the hierarchy on the ECO's top: ``die_too_wide``,
  ``channel_too_wide``, ``top_pin_moved``, ``clock_wires_resistive``,
  ``tile_wires_resistive``, ``tile_gates_open``, ``turn_two_stages``, and the
  stand-ins' faults ``collector_mutant_changes_output`` and
  ``root_gate_test_pin_logic``.

Releases 1.1 to 1.3 unchanged
-----------------------------

The hand-offs of commits f9ce936 (release 1.1), 85ca475 (release 1.2) and
42b6590 (release 1.3) were built again, each in a checkout of its own with
an empty ``build/``: the layouts by ``make`` (``make tile eco``, then
``make tile top`` with ``GRADE=g1229`` or ``GRADE=lp``), sign-off's
parasitics of each level by ``signoff run ... --only parasitics``, and the
hand-off target of the release. ``flow/lib/handoff_compare.py`` compares
each with the release build's, file by file: SPEF without its date line,
GDS by digest with its dates zeroed, every other file byte for byte.

===========================  =========  =========================================================
hand-off                     files      GDS digests with dates zeroed
===========================  =========  =========================================================
release 1.1 (f9ce936)        24 of 24   tile ``ae0fc64e``, ECO top ``c24cd99f``
release 1.2 (85ca475)        24 of 24   tile ``61cb0565``, top ``10b7b993``
release 1.3 (42b6590)        24 of 24   tile ``5e27d170``, top ``e54b6386``
===========================  =========  =========================================================

Each reference build also equals, 24 of 24, the hand-off that was built of
the same commit before: the reference builds of f9ce936 and 85ca475 and the
release 1.3 build, kept from the release 1.3 work. Release 1.0's top is not in a hand-off folder; its GDS in
this build has the digest ``49b092ed`` with dates zeroed, the one that the
release 1.3 record gives for it.

Release 1.3's hand-off now has a manifest with date-free digests
(``runs/handoff_lp_manifest.rst``), and release 1.4's is
``runs/handoff_lp_eco_manifest.rst``. The ECO's top LEF is byte for byte
release 1.3's (``ade3443f``), and ``make check-top-pins`` finds the outline
(657.126 x 212.22 um) and all 246 pins equal; of the twelve top files only
the LEF is unchanged, as the ECO's new cells and wires change the rest.

CI
--

``.ci/run`` on a clean clone of commit ae71244 with an empty HOME ran
beside the release build: exit 0 in 1,287 s (21.5 min). For release 1.4 it
synthesizes the twice-patched RTL, runs sign-off's lock, design and bench
checks of ``musca_top_lp_eco`` and its early checks on that netlist. The
ECO's layout, whole run, own checks and release run are not in CI. On a
clean clone of commit 3968b94, with nothing else running, it ended with exit
0 in 885 s (14.8 min).
