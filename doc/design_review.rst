Design review
=============

The plan was reviewed before design work by reading it against the
requirements alone, working concrete cases through it and recomputing its
budgets. A second reading of the plan added cases C1 to C5. When the lane
count went to six and the channel Gram unit was rescheduled, a third reading
of the changed specification alone, with the reference model, added cases S1
to S5. The reading of release 1.1's ECO plan added cases E1 to E5, and the
review of release 1.0 added findings H1 to H3, and the review of the plan
for release 1.2, the 1,228.8 MHz grade, added findings P1 to P4, and the
review of the plan for release 1.3, the power recovery, added findings L1 to
L4, and the review of the plan for release 1.4, the SRAM clock gates, added
findings Q1 to Q5, and the review of the plan for release 1.5, the top in an
outline fitted to its tile, added findings D1 to D5. Each row gives the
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
   * - E1
     - The shadow registers have no enable and load only through their
       units' shadow clock gates. Back-off flops hung on any nearby clock leaf
       would load every cycle, so a back-off written during report 1 would
       reach report 1's own CQIs.
     - serious
     - Each new flop hangs on a clock leaf of its own copy's gate: the
       register block's gate, the sequencer's shadow gate and the selector's
       shadow gate. The sequencer is one of the places of change.
     - ECO bench ``test=backoff`` (back-off written during reports) and
       ``test=backoff_phase`` (written during the curve reads), on the RTL and
       on the ECO's routed netlist; equivalence of the ECO's netlist with the
       patched RTL
   * - E2
     - New flops left outside the scan chains make the saturated SINR unknown
       in capture, so the threshold flops capture X in every pattern.
     - serious
     - The ECO stage swaps every new flop for its scan twin and stitches all
       34 into chain 13 after its nearest clk flop, never after a
       synchronizer stage.
     - ``make scan-shift-eco`` (chain 13 at 3,043 flops); chain lengths in the
       integration notes
   * - E3
     - Patching only RTL and testbench runs the new RTL against release 1.0's
       model and cases, so no case sets a back-off and the subtractor and
       saturation go untested.
     - serious
     - Model, case generator, cases and testbench are patched together in
       ``eco/`` and the ECO bench reads the copy's cases. New runs cover back-off
       0 with release 1.0's words, both signs, both saturation ends, writes
       during a report and during the curve reads, and read-back of 0x7 and
       the ID.
     - ECO bench (eleven runs, ``test=workload`` at back-off 0 with release
       1.0's expected words); its coverage and mutant checks
   * - E4
     - An ECO configuration built on the top's design file compares the ECO's
       netlist with release 1.0's RTL, and a ``[frozen]`` table without
       exceptions counts every swept gate and new flop.
     - serious
     - ``musca_top_eco`` has its own design file naming the patched copy,
       ``files.synth`` naming the patched RTL's synthesis, a generated
       ``except`` list of exactly the swept cells, the new clock sinks and
       the one resized clock buffer, and goals on the ECO's size. ``make
       eco-source``, run first by CI, writes the copy.
     - the ECO configuration's whole run; CI on a clean checkout
   * - E5
     - Spare cells with tied inputs, placed for a change that does not exist,
       break the rule that every cell serves the function.
     - serious
     - No spare cells. The next change is another functional ECO.
     - the ECO stage's list of added cells (cone cells, registers, repair
       buffers and hold delay cells, each on a net of the patch)
   * - H1
     - The top's port register skew rose from 15.0 to 34.2 ps when the top
       was rebuilt on new tile views. Traced in both builds: 29 free-running
       ingress control registers sit on three leaves under
       ``clkbuf_10_0_0_clk`` (BUFx6f), whose parent also drives five SRAM clock
       buffers that the tree step moved up after the builder had sized it.
       The placement had moved those registers next to the estimate SRAMs.
       The tile views and the SDC played no part.
     - minor
     - The ECO stage resizes ``clkbuf_10_0_0_clk`` to BUFx12f in place (listed
       under the clock tree's exceptions).
     - the ECO configuration's port skew item: 26.0 ps against 45.2 ps at SS in the
       ECO's whole run, from 34.2 ps in release 1.0
   * - H2
     - The top bench's runs were seen at 24 to 28 s of a 30 s time-out.
     - minor
     - The design files give 45 s, so the slowest run keeps a third spare. The
       installed sign-off command applies its own time-outs (10 minutes a run
       on the RTL, 20 on a netlist, times patience), so the verdict does not
       hang on this value.
     - run times measured on the RTL, the synthesized and the routed netlist
       (README, section Building)
   * - H3
     - The tile's four mutant survivors had no new tests.
     - minor
     - No sequence at the tile's ports, as the top drives them, reaches any of
       the four. Each has its reason in the section Mutant survivors below.
       The tile bench's ``test=rst_mid`` now also resets the tile at each of
       the 19 phases of the tone period.
     - tile mutant run (29 of 30 and 17 of 20, as in release 1.0)
   * - P1
     - The released link budgets (``link_in`` at most 200 ps, ``link_out``
       310 ps) were never tight: at 813.8 ps a tile could use 587 ps behind
       ``link_in`` and 477 ps ahead of ``link_out`` and pass its own
       sign-off, while a hop has 787 ps in all.
     - serious
     - The grade's link and reset budgets come from the measured
       composition of release 1.1's flat hop and reset path, so that a tile
       that meets them makes a hop that meets 813.8 ps (``link_in`` -30 /
       340 ps, ``link_out`` 0 / 490 ps, ``rst_n`` 0 / 380 ps; *Tile
       constraints*, section The 1,228.8 MHz grade).
     - the grade tile's whole sign-off run against the new budgets; flat
       timing of every hop of the grade at SS and FF (``make grade-checks
       GRADE=g1229``)
   * - P2
     - The plan's table of short paths left out the head register to tile 0
       and the tile's ``rst_n`` path.
     - serious
     - Every endpoint under 90.4 ps at SS in release 1.1's tile, top and
       flat timing is listed by class, with what each class's worst path is
       made of, from a rebuild of release 1.1 (``make short-paths``). The
       tile's ``rst_n`` path had +100.8 ps at 904.2 ps, so it was not under
       the bound; at 813.8 ps with its old 450 ps budget it would have kept
       about +10 ps, not the feared -50 ps.
     - ``runs/release_1.1_short_paths.rst``; the same listing on the grade
       (``runs/g1229_short_paths.rst``)
   * - P3
     - The idle power check passed a fixed 0.9042 ns to its activity script,
       so the grade's idle share would be computed at the old clock.
     - serious
     - The check takes the first clock's period from the design file of the
       configuration it checks (``DESIGN_JSON``), runs the workload at it
       (``+period_ns``) and prints it; no other check of the project's own
       reads a period.
     - the grade's ``make check-idle-power`` (clk 0.8138 ns from
       ``designs/musca_top_g1229.json``)
   * - P4
     - The limits held the die area only from above, and nothing held the
       grade to the chip floorplan's hole.
     - serious
     - The locked limits hold the area from both sides, and each grade
       configuration has a ``[frozen]`` table from release 1.1's final
       layout of its level keeping ports, pins, pin order and outline. The
       top's pin placer had moved 195 of 246 pins for the grade's netlist,
       so the grade places every pin from release 1.1's abstract.
     - the grade's goals and frozen checks; ``make check-top-pins
       GRADE=g1229`` (outline and all 246 pins equal release 1.1's abstract)
   * - L1
     - The tile's workload drives random Gram and result payloads onto
       ``link_in`` in every cycle, while on the chip the link bits toggle
       about nineteen times less, so a lever that cuts link switching (the
       link guard cells) looks far larger on the tile's figure than on the
       chip.
     - serious
     - Every lever is credited by two figures: sign-off's tile power on the
       tile's workload, and the tiles' load power in the top's workload from
       the flat idle power check. The 10% is claimed on both.
     - ``runs/musca_lp.rst``: release 1.1's breakdown and every attempt with
       both figures; the build: 8.997 mW against 10.896 (-17.4%) and
       221.8 mW against 250.3 (-11.4%). The link budgets cut the guard cells'
       power by 0.15 to 0.19 mW on the tile's workload and under 0.1 mW a tile
       in the top's
   * - L2
     - The top goal did not follow from the tile goal, and guard cells that
       move from the tiles into the top's hold repair raise the top's own
       cells.
     - serious
     - The top goal is 214.3 mW (sixteen tiles at 9.80 mW and the rest at
       release 1.1's 57.5 mW), and the top's own cells must not rise.
     - ``musca_top_lp``'s whole run: 201.1 mW; its own cells 8.29 mW against
       8.57 mW, with 2,349 hold delay cells against 2,693
       (``runs/musca_lp.rst``, section The top)
   * - L3
     - Every lever that cuts cell area lowers utilization inside release
       1.1's frozen outline, and the levers together can take the tile under
       the band's 55%.
     - serious
     - Utilization is measured after every lever, switching levers first.
       Under 55% the tile takes a new outline at 58% and 1.5:1 with matched
       link pins; the top keeps its outline, pins and channel width.
     - the attempts' table in ``runs/musca_lp.rst`` (54.0% in the old outline
       after the levers); the new outline, 56.5% routed (``make
       check-utilization GRADE=lp``); ``make check-link-tracks GRADE=lp``,
       ``make check-top-pins GRADE=lp`` and both configurations' frozen
       checks
   * - L4
     - The rule that every clock gate is open while its domain is in reset
       did not describe gates that synthesis infers on registers without a
       reset.
     - minor
     - A register with a synchronous reset keeps its reset in its gate's
       enable; the specification restates the rule (section Release 1.3).
     - the proof of the placed tile with synthesis's hints (``make GRADE=lp
       equiv-tile``, which fails with an inferred gate held shut);
       ``make GRADE=lp reset-gates`` (no reset register behind an inferred
       gate, and all 398 registers that release 1.1's tile sets in reset set;
       it fails with the root gate held shut); the four-state reset
       simulation of the top
   * - Q1
     - The ECO make rules applied every patch under ``eco/``, sorted, to the
       one patched copy that releases 1.1 to 1.3 build from, so a new patch
       there would have put the SRAM gates into all three.
     - serious
     - Release 1.1's four patches are named one by one where the copy is
       made; the gates' patch lies in ``eco/sram_gates`` and goes into a
       second copy made from release 1.3's.
     - the release 1.4 build: releases 1.1, 1.2 and 1.3 rebuilt on main and
       their hand-offs compared file by file with builds of f9ce936, 85ca475
       and 42b6590, each in a checkout of its own (``runs/release_1.4.rst``)
   * - Q2
     - Hand-offs could not be compared with committed manifests, since GDS
       and SPEF carry dates and releases 1.0 and 1.1 had no full manifest.
     - serious
     - Each earlier hand-off is built again from its own commit and compared
       file by file (``flow/lib/handoff_compare.py``: SPEF without its date
       line, GDS with its dates zeroed); manifests hold date-free digests.
     - ``runs/release_1.4.rst``; ``runs/handoff_lp_manifest.rst`` and
       ``runs/handoff_lp_eco_manifest.rst``
   * - Q3
     - ICGx4 and ICGx5 are 21 to 32 ps slower than the BUFx12f into the
       macro's pin and wire, the DC gates are 30 sites wider, and the frozen
       table kept only ports, pins and outline.
     - serious
     - The gate is ICGx8DC_ASAP7_75t_SL on the nearest free sites, moving no
       cell; the configuration keeps placement and clock tree, with the
       swapped cells (and the macros they clock, which the clock tree check
       counts) as exceptions, and goals on the ECO's size; ``scan_en`` is
       routed with the enables.
     - ``musca_top_lp_eco``'s frozen and goal checks (0 cells moved, 51
       added, 8 removed); the arrival table in ``runs/musca_top_lp_eco.rst``,
       where two macros end 19.6 and 19.9 ps later against the 15 ps target
   * - Q4
     - Bench assertions inside the design cannot run, and a gate held open
       changes no output.
     - serious
     - No bench assertion. The project's SRAM clock check compares each
       macro's clock pulses with its ce-high cycles in the TT workload's
       gate-level simulation; the specification states how each reader loads
       read data.
     - ``make check-sram-clock`` on the ECO's top, with the faults
       ``sram_gate_open`` (the check fails) and ``sram_gate_shut`` (the
       testbench fails)
   * - Q5
     - The rule that every clock gate is open in reset contradicts the SRAM
       gates, which stay shut in reset.
     - minor
     - The rule is restated for gates with registers behind them, and the
       SRAM gates are named as the exception (specification, section Release
       1.4).
     - the four-state reset simulation of the twice-patched RTL (``make
       reset-xcheck-lp-eco``); the specification's text
   * - D1
     - The result and curve stores hang from the core's top edge, so in the
       shorter core the curve store's bottom edge drops to 76.992 um, while
       release 1.3's estimate pins on the west edge run up to 79.788 um and
       would face its obstruction and halo.
     - serious
     - The whole west group moves down 102 M4 tracks (4.896 um), keeping
       order and spacing; the integration notes say what moved.
     - ``make check-compact-pins`` (west pins after the shift); sign-off's
       drc and routing checks of ``musca_top_compact``
   * - D2
     - The project's pin comparison holds the outline and every absolute
       shape, supply straps included, so it cannot pass on a new outline,
       and its planted fault would become unreachable.
     - serious
     - The comparison is restated for the derivative
       (``flow/checks/lef_pins_derived.py``): names, edges and order equal,
       west pins after the shift, north pins in layer and x on the new edge,
       ``clk`` and ``scan_en`` above the middle of the array, supply straps
       by the grid's rule (119 of each net), the outline equal to the
       layout's die. The pin script takes the three moves.
     - ``make check-compact-pins``, with the fault ``top_pin_moved`` (it
       fails); also seen to fail on a west pin moved one track
   * - D3
     - Under the low-power grade the settings hold release 1.1's core, so the
       derivative would come out in release 1.1's outline, over its die area
       goal, and the die fault's edit would not match its DEF.
     - serious
     - The derivative's settings (``flow/musca_top_compact/settings.tcl``)
       keep release 1.3's without the held core and are named by its flow
       and by the utilization check; every planted fault is written on the
       derivative's own files.
     - sign-off's goal on the die area; ``make check-utilization`` with
       ``TOP_SETTINGS``, and the faults ``die_too_wide`` and
       ``channel_too_wide`` on the derivative's DEF
   * - D4
     - Placement times with ideal clocks and sees neither an SRAM gate's lead
       over its macro nor its move to its tree place, which cut the curve
       store's enable to +13.4 ps in release 1.4.
     - serious
     - The placement stage gives the eight gates' clock pins a latency of
       -40 ps (the macros keep zero), and each gate's enable slack is listed
       after placement, the tree, routing and the final stage.
     - the enable listings of each stage (``reports/*_enables.rpt``) and the
       SRAM timing listing of the routed top in both modes
       (``runs/musca_top_compact.rst``)
   * - D5
     - Under the low-power grade the own checks' make rules default to
       release 1.3's folders, so a check pointed only at the derivative's
       build folder would pass on release 1.3's top.
     - serious
     - ``make compact-checks`` sets the top folder, sign-off folder, checks
       folder, views, settings, grid flow and design file, and the SRAM
       timing listing its database and parasitics; each check first prints
       what it reads and the die of the layout it judges.
     - the lines that each check printed, quoted in
       ``runs/musca_top_compact.rst``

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
fault. The ECO's configuration draws the same 30 mutants from the patched
copy and leaves the same five survivors, so the same reasons and stand-ins
hold for release 1.1.


The tile's own mutant run, over its RTL and its four testbench runs, catches
29 of 30 over all modules and 17 of 20 in control logic, with one more in
each draw proved equivalent (``--only design,bench,mutants`` on commit
4c30b2c, the same draw and verdicts as the release build). Its four
survivors change no output under any sequence that the top can send on
``link_in``, so no test at the tile's ports can catch them. ``test=rst_mid``
also resets the tile at each of the 19 phases of the tone period and checks
the first two subbands after each reset. It drives the internal condition of
the ``part_valid`` survivor below, and every survivor passes it.

* Bit 4 of lane 3's term number stuck at 1 in the 64QAM last-term compare
  (``g_lane[3].u_lane.last``) also marks terms 99 and 105 as last, so the
  lane parks its 64QAM value twice more. Term 111 is parked in the cycle in
  which the 64QAM fold starts, and the fold reads lane 3 four cycles later,
  so it only ever sees the value of term 111. The lanes and the fold schedule
  share one valid pipeline that the reset clears as a whole, so this holds
  for any input, legal or not.
* The result queue's push tests ``held_valid[1]`` instead of
  ``held_valid[0]`` (``u_sums.held``), so a result that finishes while
  another waits overwrites it instead of taking the second entry. This is the
  top's ``held_valid[1]`` case seen from the tile. A result waits at most 16
  cycles for an empty slot of its own, which no tile before it can fill, and
  the next result comes 304 cycles later. Only a sequence that fills the
  tile's own slots for more than 16 tones would show it.
* Capture loses its priority over the shift into slot 0 of the ``R`` shift
  register (``u_gram.slot``), so a tone captured while the previous tone is
  still summed takes slot 1 in place of its first ``R`` value. Summing ends
  nine cycles after a capture. Tone words are exactly ``TP`` = 19 cycles
  apart, across pass boundaries as well, and a reset clears the summing, so
  a capture never meets it.
* ``part_valid`` in the Gram unit's back end is 1 in every cycle (the value
  of its reset branch stuck at 1, which synthesis folds into the register's
  input). The element stage then writes an element every cycle and raises
  ``ready`` whenever the element index rests at 3. The index normally rests
  at 0, and the extra writes of element 0 use the same sums and rank until
  the lanes have taken the base values. A reset that lands on the third
  element leaves the index at 3 (phase 12 of the sweep). The extra ``ready``
  pulses then restart the lane count at 0 in every cycle until the next
  tone's own elements move the index, so no fold starts, and that tone
  rewrites every lane value before its folds read them.
