musca_top ECO for release 1.1: the CQI back-off
===============================================

Release 1.1 puts the CQI back-off into release 1.0's routed top as a
functional ECO (``make eco``). The stage compares the synthesis of the patched
RTL with release 1.0's, copies the changed registers' cones into the routed
database, sweeps what the old cones leave driving nothing, hangs the new
registers on their copies' gated clock leaves, chains them, places and routes
only what changed, and repairs only the paths it reached. These runs were made
on the development build, whose release 1.0 top is the release 1.0 build of
6160c92 (the same content as make rebuilds now). The release record is
``release_1.1.rst``.

Size
----

From the stage's reports and sign-off's ``frozen`` check in the whole run of
``make signoff`` in the release 1.1 build (commit f9ce936, ``release_1.1.rst``),
which gave the same figures as the last development run:

====================================  ======================================
figure                                value
====================================  ======================================
endpoints whose cone changed          30 (15 ``above``, 8 ``read_data``,
                                      ``above_valid``, ``running``,
                                      ``report_load``, ``state[3:0]``)
cells added                           381: 34 registers, 269 cone cells,
                                      22 buffers and 1 hold buffer of the
                                      setup repair, 55 hold delay cells
cells removed                         261, the old cones' gates and buffers
cells resized                         1, ``clkbuf_10_0_0_clk`` to BUFx12f
cells moved                           0
nets routed again by the stage        843
nets whose wires changed (sign-off)   1,285, neighbours that the router
                                      moved included
wire length                           373,845 um to 380,145 um (+1.7%)
====================================  ======================================

No spare cells were placed, and each added cell sits on a net of the patch.
The cell maps ``doc/images/eco_area_before.png`` (removed cells in blue) and
``doc/images/eco_area_after.png`` (added cells in red) show the control
column's north-west, 40.9 to 127.9 um by 147.3 to 215.1 um.

What failed on the way
----------------------

Every failure below was seen in a run and mended in the stage or the RTL patch
before the next run.

* The placed subtract-and-compare path of the selector missed by 181 ps at SS
  (``u_selector.sinr[0]`` through five carry stages, the saturation with a
  fanout of 30 and two OA332 to ``above[7]``). As the plan allows, the
  saturated value got a register stage of its own in the RTL patch
  (``backed_off`` and ``lowered_valid``). The CQIs now come one cycle later.
* Synthesis maps and sizes the whole top anew, so a structural comparison of
  the two netlists flagged 3,400 endpoints. Cones are compared by function
  instead: both netlists are simulated with the same random values (4,096 a
  signal, at densities from 1/64 to 63/64) on every register, macro and port.
* The random values missed the selector's ``running`` flag, a wide OR whose
  new term is ``lowered_valid``. Sign-off's equivalence failed on
  ``running``, ``above_valid`` and ``state[0]``. An endpoint now also counts
  as changed when its cone starts from a new register, and logic of the
  release is reused only where values and cone support both match.
* The first scan hookup moved the first buffer after the host flop, which
  also drove logic, so ten ``u_gram.b_re_sum`` registers changed (equivalence
  failed, 10 of 5,048). The hookup now moves the next scan input itself, and
  buffers left driving nothing are swept.
* Holding the release's cells with ``dont_touch`` inside the incremental
  routing session took all their nets for changed (4,769 nets lost their
  wires). They are held before the session starts.
* A hold repair with a margin, even the top's 15 ps, also takes old scan hops
  that sign-off passes. At 25 ps it inserted 2,035 buffers. At 15 ps it
  re-routed ingress scan hops with detours up to 127 um, and sign-off's slew
  check failed on 20 pins. Hold is now mended only at the endpoints the patch
  reached, with delay cells ahead of each.
* The repair's and the buffer insertion's own legalization pushed unlocked
  neighbours aside: 409 cells moved in the first try, 4 later. Every placed
  cell is locked before either runs.
* New registers were named without the escaped brackets of the release's
  names, so sign-off found 107 nets with partial parasitics. They are named
  as the netlist reader names the release's.
* One hop between two new scan flops read 25.2 ps of hold in the stage and
  -0.4 ps in sign-off at FF, mostly in the flop's clock-to-output (57 ps
  against 41 ps). The reached endpoints keep 40 ps on the global routes.

Sign-off
--------

The whole run of the development build before the last two fixes
(``eco_whole2``, on sources that were not committed in that form) ended SIGNOFF FAIL on four items:
``frozen`` (the 4 moved cells), ``goals`` (the same, and 1,310 re-routed nets
against a first bound of 1,000), ``record`` (no row yet) and ``mutants``. All
other 27 checks passed, among them equivalence with the patched RTL and its
synthesis, the rtl check, gate-level simulation of the eleven ECO runs, slack
in both modes at every corner, DRC, LVS and the IR drop::

    PASS  equiv        6 of 6 items passed, 185 s
    PASS  gatesim      22 of 22 items passed, 536 s
    PASS  rtl          7 of 7 items passed, 536 s
    PASS  drc          3 of 3 items passed, 3165 s
    FAIL  frozen       6 of 7 items passed, 200 s
            fail placement: 4 changes: rebuffer7817 (was 52.542 199.26 MY, is 52.65 199.26 MY), ...
    FAIL  mutants      1 of 2 items passed, 1966 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

After the last fixes, ``--only frozen,slack,routing,goals`` passed frozen
(cells moved 0), slack and routing. The release build runs the whole
configuration again.

======================  ===============  ===============
figure                  release 1.0 top  ECO, development
======================  ===============  ===============
setup, SS               +57.4 ps         +57.4 ps
hold, FF                +11.4 ps         +10.8 ps
port register skew      34.2 ps          26.0 ps
clock skew              66.5 ps          58.4 ps
IR drop                 1.196%           1.196%
power                   231.8 mW         231.8 mW
synthesized cells       16,596           16,680
======================  ===============  ===============

The mutant tally is 25 of 30 against 26, with the same five survivors as
release 1.0's top, and the same set-aside analysis ends undecided on
survivors 10 and 13 (``prlimit --cpu=58`` and ``--cpu=20``, empty logs). The
ECO's row in ``signoff/pending`` keeps "tool:" for that reason.
