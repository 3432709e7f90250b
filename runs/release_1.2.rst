Release 1.2
===========

Release 1.2 is commit 85ca475: releases 1.0 and 1.1 as before, and the
1,228.8 MHz grade ``g1229`` of release 1.1's design. It was built from a fresh
clone of that commit with an empty ``build/``, in one sequence at 8 threads.
The long ``make signoff`` was split: ``make signoff-g1229`` builds and signs
off the grade alone, and ``make signoff`` releases 1.0 and 1.1 as before.

==========================================================  ========  ==========================================
step                                                        time      verdict
==========================================================  ========  ==========================================
``make signoff-g1229``                                      38 min    exit 0
``make handoff-g1229``                                      8 s       exit 0, 24 files and ``MANIFEST.rst``
``signoff run signoff/musca_tile_g1229.toml --release``     7 min     SIGNOFF PASS, 31 checks, faults 4 of 4
``signoff run signoff/musca_top_g1229.toml --release``      25 min    SIGNOFF FAIL on mutants, 31 checks passed,
                                                                      faults 11 of 11
``make signoff``                                            50 min    exit 0
``make handoff``                                            10 s      exit 0, 24 files and ``MANIFEST.rst``
==========================================================  ========  ==========================================

The grade
---------

Whole runs in ``make signoff-g1229`` (excerpts ``musca_tile_g1229_signoff.txt``
and ``musca_top_g1229_signoff.txt``):

* ``musca_tile_g1229``: SIGNOFF PASS, 30 checks, among them the frozen table
  against release 1.1's tile, the rebuilt views, the derived port budgets in
  sdc and slack, and the record.
* ``musca_top_g1229``: SIGNOFF OPEN, 30 checks passed, open only on its
  mutant tally (25 of 30 against 26), with the same five survivors as release
  1.1's top and its own "tool:" row in ``signoff/pending``. The frozen table
  against release 1.1's ECO top, equivalence and the rtl check against the
  patched RTL, gate-level simulation, slack in both modes at every corner,
  DRC, LVS, IR drop, the goals and the record passed.

Release runs: ``musca_tile_g1229`` SIGNOFF PASS, 31 checks, its four release
faults caught (utilization, link track, SLVT share, scan chain, each aimed at
the grade's build). ``musca_top_g1229`` SIGNOFF FAIL on its mutant tally alone,
31 checks passed and its eleven release faults caught: the wrong saturation
patch in both the rtl and the equiv check, the aspect and channel checks, the
flat skew, the views against flat, idle power, link latency, the top's pins
against release 1.1's abstract, and the two survivor stand-ins.

=====================================  ===============  ===============
figure (sign-off, whole and release)   release 1.1      grade g1229
=====================================  ===============  ===============
period of clk                          904.2 ps         813.8 ps
tile setup at SS / hold at FF          +40.8 / +13.8    +40.4 / +12.8
tile clock latency / skew, SS          156.5 / 11.2     157.6 / 10.6
tile IR drop                           0.273%           0.288%
tile power                             10.90 mW         12.13 mW
top setup at SS / hold at FF           +57.4 / +10.8    +58.4 / +11.3
top port register skew                 26.0 ps          20.9 ps
top clock skew                         58.4 ps          51.7 ps
top IR drop                            1.196%           1.331%
top power, TT workload                 231.8 mW         255.1 mW
synthesized cells, top                 16,680           17,123
wire length, top                       380,145 um       378,975 um
=====================================  ===============  ===============

The power check's workload printed ``run workload, seed 1, clk 0.8138 ns,
clk_cfg 4.0717 ns`` (sign-off's activity run of the grade's top), so the
255.1 mW are at the grade's clock: 10.0% over release 1.1's.

Own checks in ``make grade-checks GRADE=g1229`` (``flat_timing_g1229.txt``),
every one passed: flat timing of every hop at SS and FF in func and shift
(link +189.0 ps setup and +85.8 ps hold, turnaround +83.5 and +48.3, head to
tile 0 +253.7 and +70.2, tile 15 to tail +200.7 and +78.7, reset +251.8 and
+54.3), insertion to a tile flop 367.8 ps and to a tile pin 191.1 ps, skew
across the hierarchy 62.0 ps, views against flat 17.4 ps at worst over SS, TT
and FF, link tracks 351 of 351, SLVT tile 15.5% and top 9.4%, tile
utilization 57.2% and the top's aspect and channels, idle power 1.30% (clk
0.8138 ns from ``designs/musca_top_g1229.json``), every tile drawing current,
the top's outline and 246 pins equal to release 1.1's abstract, the grid
estimate of the first placement 0.70%, the scan shift through both tile
chains and all 17 top chains, the four-state reset check and the link latency
(17 cycles) on the patched RTL.

Hand-off of the grade
~~~~~~~~~~~~~~~~~~~~~

``make handoff-g1229`` wrote 24 files and their manifest
(``handoff_g1229_manifest.rst``, a copy of the generated one). The grade
tile's LEF and the grade top's LEF are byte for byte release 1.1's
(0337c967... and ade3443f...), since outline, pins and the abstracts'
obstructions are the same; ``make check-top-pins GRADE=g1229`` compared the
top's outline and all 246 pins as well. The grade tile's Liberty views equal
the committed ``views/musca_tile_g1229``. The GDS digests with dates zeroed
are 61cb0565... (tile) and 10b7b993... (top); the development build of the
same sources gave the same top digest.

Releases 1.0 and 1.1
--------------------

``make signoff`` in the same build, as in release 1.1: ``musca_tile``
SIGNOFF PASS (29 checks, setup +40.8 ps, hold +13.8 ps, power 10.896 mW, the
record within 2%), ``musca_top`` (release 1.0's top) SIGNOFF OPEN with 30
checks passed and ``musca_top_eco`` (release 1.1's top) SIGNOFF OPEN with 30
checks passed, both open only on their mutant tallies. Every own check passed
on both tops, with release 1.1's figures on the ECO's top (flat link setup
+65.4 ps, skew across the hierarchy 64.7 ps, views against flat 11.7 ps, idle
power 1.32%, SLVT 9.7% and 10.0%). Release 1.0's top now runs the idle power
workload at the design file's clock, which is its own 904.2 ps (1.31%).

``make handoff`` wrote release 1.1's 24 files. They were compared with a
hand-off of release 1.1 built from commit f9ce936 in a checkout of its own
(its layouts from ``make tile top eco``, its parasitics from ``signoff run
--only timing`` of ``musca_tile`` and ``musca_top_eco``, then ``make
handoff``):

======================================================  =====================================
files of release 1.1's hand-off                         against f9ce936's hand-off
======================================================  =====================================
netlists (``.v``, ``_logic.v``), both levels            equal, byte for byte
Liberty views (SS, TT, FF), both levels                 equal, byte for byte
LEF, both levels                                        equal, byte for byte
constraints of ``func`` and ``shift``, both levels      equal, byte for byte
parasitics (SS, TT, FF), both levels                    equal but for the ``*DATE`` line
GDS, both levels                                        equal with the stream dates zeroed
======================================================  =====================================

So 16 of the 24 files are byte for byte f9ce936's, the six SPEF files differ
only in the date that the extractor writes, and the two GDS files only in the
stream's dates: ``flow/lib/gds_digest.py`` gives ae0fc64e... for the tile and
c24cd99f... for the ECO's top, the digests in ``release_1.1.rst``. The LEF and
Liberty checksums equal those in ``release_1.1.rst`` (0337c967..., b03e1cfe...,
a8641f74..., 7a794e89... for the tile; ade3443f... for the top). Release
1.0's top, rebuilt by make as the ECO's start, gives 49b092ed..., release
1.0's digest; its netlist, DEF and views also equal a build of commit aafc0ff
made before any change of this release.

Not run: sign-off's ``--seed`` draws of other DRC windows, as in every run.
The release 1.0 and 1.1 configurations had no release run in this build;
their last release runs are those of ``release_1.0.rst`` and
``release_1.1.rst``.
