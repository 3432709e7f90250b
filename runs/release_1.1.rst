Release 1.1
===========

Release 1.1 is commit f9ce936: release 1.0's levels rebuilt from their
sources, the CQI back-off put into the rebuilt top as a functional ECO, and
all three sign-off configurations. It was built from a fresh clone of that
commit with an empty ``build/``, in one sequence at 8 threads:

==========================================================  ========  =======================================
step                                                        time      verdict
==========================================================  ========  =======================================
``make signoff``                                            105 min   exit 0
``make handoff``                                            20 s      exit 0, 24 files and ``MANIFEST.rst``
``signoff run signoff/musca_tile.toml --release``           11 min    SIGNOFF PASS, 30 checks, faults 4 of 4
``signoff run signoff/musca_top_eco.toml --release``        42 min    SIGNOFF FAIL on mutants, 31 checks passed, faults 10 of 10
==========================================================  ========  =======================================

Whole runs in make signoff
--------------------------

* ``musca_tile``: SIGNOFF PASS, 29 checks, with the figures of release 1.0
  (setup +40.8 ps, hold +13.8 ps, IR drop 0.273%).
* ``musca_top`` (release 1.0's top, rebuilt): SIGNOFF OPEN, 30 checks passed,
  open only on its mutant tally (25 of 30 against 26), as in release 1.0.
* ``musca_top_eco``: SIGNOFF OPEN, 30 checks passed, open only on its mutant
  tally, 25 of 30 against 26, with the same five survivors and the same
  undecided set-aside analysis as release 1.0's top (its own row in
  ``signoff/pending``). The frozen table, equivalence with the patched RTL's
  synthesis, the rtl check against the patched RTL, gate-level simulation of
  the eleven ECO runs, slack, DRC, LVS, IR drop, the ECO's goals and the
  record all passed. Excerpt: ``musca_top_eco_signoff.txt``.

=======================  ===============  ===============
figure                   release 1.0 top  release 1.1 top
=======================  ===============  ===============
setup, SS                +57.4 ps         +57.4 ps
hold, FF                 +11.4 ps         +10.8 ps
port register skew, SS   34.2 ps          26.0 ps
clock skew, SS           66.5 ps          58.4 ps
IR drop                  1.196%           1.196%
power (TT workload)      231.8 mW         231.8 mW
synthesized cells        16,596           16,680
wire length              373,845 um       380,145 um
=======================  ===============  ===============

The ECO's size, from the frozen check: 381 cells added, 261 removed, 1
resized (the clock buffer of the port register skew), 0 moved, 1,285 nets
whose wires changed, wire length +6,300 um (+1.7%).

Every own check passed on both tops: on release 1.0's top as in release 1.0,
and on the ECO's (``make eco-checks``) with flat skew 64.7 ps (73.6 ps in
release 1.0), insertion to the tile flops 370.3 ps, tile pins 193.3 ps, link
setup +65.4 ps and turnaround +72.0 ps at SS, turnaround hold +53.4 ps at FF,
views against flat 11.7 ps, idle power 1.32% (top 13.35%, tiles 0.64%), SLVT
tile 9.7% and top 10.0%, link latency 17 and 17 cycles, every tile drawing
current, the four-state reset check on the patched RTL, and the scan shift
through all 17 chains of the ECO's top (chain 13 at 3,043 flops) and both
tile chains.

Hand-off
--------

``make handoff`` wrote release 1.1's 24 files: the tile's and the ECO's top.
The tile's LEF and Liberty files are release 1.0's, byte for byte: their
checksums equal those of the copies committed in ``views/musca_tile/``, which
have not changed since release 1.0's commit 6160c92, and the LEF's and the SS
view's equal those that release 1.0's record lists:

==================================  ================================================================
file                                sha256, both releases
==================================  ================================================================
``musca_tile.lef``                  0337c967eb26950bf28182c70c5bcec1d322230db54387ad4c4b4d650b5ebfb6
``musca_tile_ss.lib``               b03e1cfe1843632d03049b8514b5095f6af929822bfb7f531e4a7c080164d88a
``musca_tile_tt.lib``               a8641f74e45918ab201ebbd134bb42bb26de23cf4beb6ff0ff40960f37129c0c
``musca_tile_ff.lib``               7a794e89027e15219d3b8f493deef04c24c34120370e2cdf3a94120fced7059b
==================================  ================================================================

A GDS file differs from one write to the next in the dates of the library and
its structures (this build's tile GDS is 7ef2b9f4..., release 1.0's record
lists 2a6df59f...). ``flow/lib/gds_digest.py`` gives the digest with those
dates zeroed: ae0fc64e934700b635b4afd130c57d914e71227445404467bbf90e457c513c6c
for this build's tile GDS, the same digest that an earlier build of these
sources gave and that release 1.0's tile GDS gave beside it. Release 1.0's
hand-off folder is no longer on this machine, so this build did not compare
the tile's GDS, netlists, SPEF and constraints with release 1.0's again. For
the tops, the tool gives c24cd99f... for this build's ECO top, the same as the
earlier build, and 49b092ed... both for release 1.0's top and for this build's
rebuild of it (``build/musca_top/6_final.gds``), so make rebuilt release 1.0's
top layout exactly as the ECO's start. The top's LEF is
byte for byte release 1.0's (ade3443f..., as in release 1.0's record and in
``views/musca_top/``), since the ECO kept pins, outline and obstructions. The
top's GDS, netlists, SPEF, Liberty views and constraints are new.

Release runs
------------

The tile's release run ended SIGNOFF PASS with 30 checks, its four release
faults caught (``musca_tile_release_1.1.txt``). The ECO's release run, which
allows nothing open, ended SIGNOFF FAIL on its mutant tally alone, with 31
checks passed and all ten of its release faults caught
(``musca_top_eco_release.txt``)::

    FAIL  mutants      1 of 2 items passed, 1039 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); ...
    PASS  drc          3 of 3 items passed, 2127 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 387 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL musca_top_eco (not signed off): 31 passed; failed: mutants; not applicable: antenna, rebuilt

Among the ten faults, the planted wrong patch (the saturation at 126, one bit
of the high end, ``tests/faults/eco_saturation_bit.patch``) made both the rtl
and the equiv check fail. The other eight aim the top's own-check faults at
the ECO's layout and RTL copy.

What stays open
---------------

* ``musca_top_eco:mutants:all`` and ``musca_top:mutants:all``: 25 of 30
  against 26 (tool: the set-aside analysis stays undecided on the
  sixteen-tile design, with its limits untouched by ``patience``). The
  stand-ins ``make survivor-collector`` and ``make survivor-root-gate`` pass.
  Neither top is signed off.
* Thin margins: the top's IR drop, 1.20% against its share of 1.5%, and the
  ECO's worst hold, +10.8 ps at FF.

Not run: sign-off's ``--seed`` draws of other DRC windows (the deck ran on 291
of 1,452 windows, as in every run).
