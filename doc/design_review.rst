Design review
=============

The plan was reviewed before design work by reading it against the
requirements alone, working concrete cases through it and recomputing its
budgets. A second reading of the plan added cases C1 to C5. When the lane
count went to six and the channel Gram unit was rescheduled, a third reading
of the changed specification alone, with the reference model, added cases S1
to S5. Each row gives the
failing case, its severity, the fix now in the specification (or why there is
none), and the test or run that covers it. Runs are the testbench's runs by
their plusargs (``test=NAME``); "flat timing" is the project's timing of the
whole hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At power-up the tiles' root gates are shut while ``rst_n`` is low, so
       their synchronous reset never sees an edge and the link and tile control
       stay unknown. A reset in mid-report freezes a tile before its reset
       arrives.
     - serious
     - Every clock gate is open while its domain is in reset. The link's kind
       and result-valid bits are reset. ``rst_n`` is held for the reset
       pipeline depth plus two cycles (six cycles).
     - four-state reset simulation (``make reset-xcheck``);
       ``test=rst_clk``; tile bench ``test=rst_mid``
   * - R2
     - A pass word changes the tile's hypothesis while tone 255 of the previous
       pass is still in the Gram unit and lanes, so subband 15 is computed and
       tagged with the wrong hypothesis.
     - serious
     - A next-hypothesis register becomes current when tone 0 of the new pass
       enters the Gram unit, and the hypothesis travels with ``G`` and the
       sums. Every tile changes rank at every pass boundary.
     - ``test=workload`` (digest covers all 1,024 results)
   * - R3
     - With the report stream held for two reports, the next report's first
       pass overwrites result words that the held report's selection still
       needs.
     - serious
     - A report's first pass starts only when the formatter is empty. A held
       stream fills both banks and drops ``est_ready``.
     - ``test=held``
   * - R4
     - The report-time goal was fixed at 29,000 cycles although the
       requirements accept 3 to 6 lanes with time scaling inversely.
     - serious
     - The goal is ``report_cycles x lanes`` at most 118,000, and the
       workload prints both figures.
     - goals check on ``test=workload``
   * - R5
     - Configuration written during report N is taken at report N+1's start,
       but report N's selection runs during N+1's first pass, so N is selected
       with N+1's mask or thresholds.
     - serious
     - Two shadow stages. The copy taken at a report's first pass word
       travels with it until its selection ends.
     - ``test=config``
   * - R6
     - A reset of one domain alone tears a register read or loses a write's
       acknowledge.
     - serious
     - ``cfg_ack`` and ``cfg_rdata`` come only from ``clk_cfg`` registers.
       The ``clk`` side's read data register has no reset. The interface
       description states what each reset alone does.
     - ``test=rst_clk``, ``test=rst_cfg``, ``test=first_cycle``
   * - R7
     - The link hop's hold guard counted only tile-to-tile mismatch and OCV,
       and missed the port register's offset from its tile's mean and the
       scan hop's two registers.
     - serious
     - Minimum input delay of about -100 ps on ``link_in``, ``rst_n`` and
       ``scan_in``, derived in the constraints document.
     - ``make check-flat-timing`` on the routed top (hops and scan hops at
       SS and FF, func and shift)
   * - R8
     - A tile outline sized from the synthesized area at 58% ends at 64 to 79%
       once scan, hold guards, the tree and repair are in.
     - serious
     - The core is sized from 1.2 times the synthesized area and corrected
       once after the first placement.
     - ``make check-utilization`` and sign-off's placement check on the
       routed tile
   * - R9
     - Tile views written with a driving cell on ``clk`` add about 25 ps to
       every arc, so top timing on the views disagrees with flat timing.
     - serious
     - Views are written one corner a session from an SDC without
       ``set_driving_cell``.
     - ``make check-views-vs-flat`` at SS, TT and FF
   * - R10
     - Without framing, ``rst_n`` alone after beat 517 makes every later
       report straddle two of the source's reports.
     - minor
     - ``est_last`` marks beat 1,023. Any other count drops the report,
       counts it and realigns.
     - ``test=rst_clk``, ``test=framing``
   * - R11
     - With ``rst_n`` registered at the port, ``est_ready`` and ``rpt_valid``
       are still high at the first edge at which the registered reset acts.
     - minor
     - Both are ANDed with the raw ``rst_n``.
     - bench assertions in every run
   * - R12
     - A curve write that waits for the end of a report never completes under
       sustained traffic. A 64-bit curve word cannot be written from 32-bit
       data without a write mask.
     - minor
     - A curve write waits only for the selector's curve read phase. The low
       half is staged and the word written with the high half.
     - ``test=config``
   * - R13
     - Writing each 32-bit result into a 128-bit word as it arrives wipes
       the other three lanes.
     - minor
     - The collector assembles the four results of a word and writes once.
     - ``test=workload`` (digest)
   * - R14
     - The cell ceilings of 46,000 and 32,000 would let a tile three times
       its plan pass the size check.
     - minor
     - No change. The ceiling allows for synthesis settings. Counts are
       held to the plan by ``LANES`` and reported against it.
     - cell counts in the specification and README
   * - R15
     - Without a rule, report N+1's first results overwrite report N's pass-0
       words before a selector that reads after the last pass gets to them.
     - minor
     - The selector reads each pass during the following pass and keeps the
       running best in registers.
     - ``test=workload`` (back-to-back reports)
   * - R16
     - A 130 um control column makes the top 3.4:1.
     - minor
     - Column sized from the SRAM stacks and logic, about 95 um.
     - ``flow/checks/check_top.tcl`` on the placed and final top
   * - C1
     - ``rst_n`` alone just after a read's acknowledge: the ``clk`` side
       clears its acknowledge, sees the request still high, runs the read
       again and gives a second acknowledge, which the user takes as the
       answer to its next access.
     - serious
     - The ``clk`` side's request synchronizer, acknowledge and read data are
       not reset by ``rst_n``. The acknowledge clears only when the
       synchronized request is low. No access starts during reset, and only an
       access not yet performed runs after it.
     - ``test=rst_clk`` (read in flight), acknowledge-count assertion
   * - C2
     - After ``rst_cfg_n`` alone, a curve write still waiting for the
       selector completes and its acknowledge answers the user's next access.
     - serious
     - An access whose request falls before its acknowledge is finished
       without one, and the new request is a new access.
     - ``test=rst_cfg``
   * - C3
     - The top's IR analysis would load the grid with the SRAMs only, since
       the tile views carry no power, although the tiles hold nearly all
       cells.
     - serious
     - The top's drop is taken with each tile's power from the tile's own
       sign-off run, which is the sign-off tool's rule for a hardened block.
       A project check fails if any tile instance carries no current.
     - top sign-off ``ir`` with ``make check-tile-current``
   * - C4
     - An overlong report (source restarts after 500 beats) is marked full
       after 1,024 beats and processed from mixed channels before its late
       ``est_last`` can drop it.
     - minor
     - A bank is full only when beat 1,023 carries ``est_last``. Otherwise
       all beats through the next ``est_last`` are discarded, the bank reused
       and one drop counted.
     - ``test=framing``
   * - C5
     - The sixteen results of a subband arrive in slot order (for example
       2 to 15, then 0 and 1), so a collector with one staging word writes
       word 0 with the wrong upper lanes.
     - serious
     - One staging word with four lane flags for each of the four words of a
       subband. A word is written only when all four lanes have arrived.
     - ``test=workload`` (digest), every report
   * - S1
     - The specification said the next noise scales become current when tone
       0 of a pass enters the codebook Gram unit. Tone 255 of the previous
       pass is still in the lanes then (19 cycles a tone), so with new scales
       written between two back-to-back reports, its last terms would take
       the new scales. In the model, terms 108 to 111 of tone 255 at the new
       scales change one of the 16 subband-15 results of pass 3.
     - serious as written
     - The RTL already loads the scales when tone 0 reaches the lanes. The
       specification now says so, and that both the hypothesis and the
       scales travel with the tone.
     - ``test=config`` (noise scales change between reports 2 and 3)
   * - S2
     - The packed diagonal term in the imaginary path reaches ``2^25 + 128``
       (a port at -2048 - 2048j on all four antennas), beyond any true
       imaginary part. A 26-bit accumulator, or a missing upper clamp, gives
       ``R11`` = -131,072 instead of 131,071, and the tone's MI drops to 0.
     - serious if built narrow
     - Products 24 bits and sums 27 bits signed in both paths, with the
       upper clamp of ``sat_18``, stated in the Channel Gram unit entry. The
       imaginary path adds in slots 0 and 1.
     - ``test=framing`` (its corner report of full-scale samples moves its
       digest under each of the three faults)
   * - S3
     - The outline table of the specification still gave the five-lane tile
       and the 3.38:1 top.
     - minor
     - Both outlines rebuilt at six lanes and frozen, with die-area goals.
     - tile and top layout runs, ``make check-top``
   * - S4
     - The reference model defaulted to four lanes, so a run without
       ``--lanes`` gave another digest and an ID register of 0x4D435104.
     - minor
     - The model defaults to six lanes. The case generators read the lane
       count from the package.
     - the model's own tests (ID register against ``LANES``)
   * - S5
     - "Pass 3 during the next report's pass 0" read as if the last report
       before an idle period were never selected.
     - minor
     - The selector reads a pass once its 64 words are written, whether or
       not another report follows. The text now says so.
     - ``test=held``, ``test=workload`` (every report is checked, the last
       one included)

The third reading also checked the Gram schedule term by term (every term
once, in link order, with the model's signs), the reuse of the tone register
and the accumulators by the next tone, the pass word's place against the
21-cycle done latency, the fold schedule of the accumulators at six lanes
(QPSK at cycles 3 to 8, 16QAM 8 to 13, 64QAM 19 to 24, each reloaded 11, 8 and
3 cycles later), the result slots, the collector and selector order, a held
report stream and the curve-write bound of 17 cycles, and found no fault
there. It could not confirm two suspicions, which the testbenches answer: the
tile's codebook Gram unit must take a tone every 19 cycles (the tile testbench
sends tones 19 cycles apart and checks every result), and the subband-15
result must be packed before the next tone's QPSK fold (checked by the same
runs).

A four-state simulation of the top (the project's own reset and link checks)
shows the curve store read with an unknown upper address in each read phase.
We traced it to the kit's SRAM model, which merges a write into the old word
(``wd_in | mem[addr_in]``), so a result word written over unknown contents
reads back partly unknown, and the winner's subband values with it. The
sign-off command corrects that model, and its testbench and gate-level runs
pass from random and all-ones starts, so it is a model artifact and not a
design fault. The project's four-state checks judge only control outputs and
link words, which it does not reach.

Mutant survivors
----------------

Sign-off's mutant run of the top draws 30 mutants over all modules and must
catch 26. The draw at six lanes (whole run of commit 913721f, and every run since)
catches 25 and leaves five survivors. None of them changes what the ports see under any input that the
specification allows, so no test can catch them, and the design is not
changed for them.

* The second entry of a tile's result queue (``u_sums.held_valid[1]``) loses
  its write. A tile finishes a result every 16 tones (304 cycles) and meets
  a slot of its own every 16 cycles, so its queue never holds two results.
* ``u_collector.owner[1]`` inverted swaps the labels of the collector's lane
  flags (lanes 0 and 2, 1 and 3). The word select, the write address and the
  staged data use ``owner[3:2]`` and the link directly, and a word is written
  only when all four flags are set, which is the same with either labelling.
* The turnaround register's result-valid bit loses its reset. While
  ``rst_n`` is low its clock gate is open and it takes tile 7's result-valid
  bit, which tile 7's own reset clears one cycle later, so from the second
  reset cycle on it holds 0. Only a reset of one cycle would show the change,
  and the specification asks for six.
* The root clock gate of tile 5 held open, and the test enable of tile 6's
  root gate inverted (open while ``scan_en`` is 0), let a sleeping tile's
  clock run. The words into a sleeping tile are frozen, so its registers
  take the values they already hold and nothing at the ports changes. The
  specification's wake rule could be checked by counting the edges of each
  tile's clock, but sign-off does not let a testbench reach inside the
  design. The tile's own testbench does catch a tile whose root gate stays
  open, because it drives ``link_in`` while the tile sleeps.

Two of the five are of the classes that sign-off replaces by its own
analysis: the collector's label swap (an equivalence proof) and the inverted
test enable (set aside, since ``[[inserted]]`` holds ``scan_en`` at 0). On the
sixteen-tile design that analysis ends undecided. Raising ``patience`` to 16
and 64 did not change the limits the analysis ran under, and the tally stayed
at 25 (``runs/musca_top_mutant_patience.rst``). Two checks of our own stand
in for them and run in CI: ``make survivor-collector`` proves the collector
equal from reset to the mutant with ``owner[1]`` inverted, and
``make survivor-root-gate`` shows that every tile's root gate takes
``scan_en`` on its test pin with no logic between, so that with ``scan_en``
at 0 the mutant only raises that pin. Each was seen to fail on a planted
fault.

