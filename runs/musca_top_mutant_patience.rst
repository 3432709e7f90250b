musca_top mutant analysis at higher patience
============================================

The top's mutant tally stood at 25 of 30 against a bar of 26. Two of its five
survivors are of classes that the sign-off command replaces by its own
analysis: ``u_collector.owner[1]`` inverted, which changes no output under any
input (a proof replaces it), and the inverted test enable at pin SE of tile 6's
root clock gate (set aside while ``[[inserted]]`` holds ``scan_en`` at 0). On
the sixteen-tile design that analysis ended undecided. The command's
``patience`` multiplies every tool's time-out, so we ran the top's ``mutants``
check alone at higher patience, each run with its own output folder.

===========  ========  ==================================  =======  =========
patience     commit    output folder                       tally    seconds
===========  ========  ==================================  =======  =========
4            913721f   whole run of that commit            25 / 30  1,155
16           b302132   ``--only mutants``, ``mut16``       25 / 30  686
64           b302132   ``--only mutants``, ``mut64``       25 / 30  642
4            ec36e17   ``--only bench,mutants``, with the  25 / 30  678
                       new overlap run
===========  ========  ==================================  =======  =========

The control tally was 18 of 20 in every run. The draw did not change.

Each survivor goes first through the set-aside analysis and then through the
equivalence proof. The command line of every one of them is the same at all
three patience values. The set-aside analysis runs under ``prlimit --cpu=58``
and the proof under ``prlimit --cpu=20``, so the setting did not reach these
limits. The times below run from the start of the set-aside analysis to the
start of the proof (from the files' times), and the proof then ran up to its
limit.

==========================================  ============  ==============  =====================================
survivor                                    patience      set-aside (s)   logs and verdict
==========================================  ============  ==============  =====================================
9: ``u_sums.held_valid`` reset value        4 / 16 / 64   62 / 59 / 58    both logs empty, survived
10: ``u_collector.owner[1]`` inverted       4 / 16 / 64   61 / 59 / 58    both logs empty, survived
12: tile 5 ``root_enable`` stuck at 1       4 / 16 / 64   70 / 59 / 59    analysis still at frame 2, survived
13: tile 6 root gate SE inverted            4 / 16 / 64   89 / 59 / 58    analysis still at frame 2, survived
17: ``u_turn.res_valid`` reset dropped      4 / 16 / 64   58 / 59 / 59    both logs empty, survived
==========================================  ============  ==============  =====================================

For survivor 13 at patience 64 the set-aside analysis's log ends with its
second frame, which it reached after 24.3 s of its 58 s::

    ======== ABC command line "read_blif spread13.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr"
      2 : 0 1975 1914                                                         9  2580     24.30 sec

So the analysis stays undecided at the highest patience tried, and the row
in ``signoff/pending`` keeps "tool:" with this evidence. Two checks of our own
stand in for the two survivors:

* ``make survivor-collector`` proves ``musca_collector`` equal from reset, at
  its outputs, to a copy with ``owner[1]`` inverted, with the project's
  equivalence checker (mode reset, registers free, ``scan_en`` at 0). It
  passes. With ``SURVIVOR_PATCH=tests/survivors/collector_owner_word.patch``,
  a mutant with ``owner[2]`` inverted that moves results to another word, it
  ends NOT-EQUIVALENT with ``write_addr[0]`` as the first difference.
* ``make survivor-root-gate`` shows that SE of ``ICGx1_ASAP7_75t_R`` is the
  cell's test pin in its Liberty, and that in the elaborated top the SE pin of
  every tile's root gate is the ``scan_en`` port with no logic between. With
  ``scan_en`` held at 0 the mutant therefore only raises that test pin. With
  ``ROOT_GATE_PATCH=tests/survivors/root_gate_logic.patch``, which ORs the
  tile's reset into the pin, it fails on tile 0.

Both run in CI and in ``make signoff``. The other three survivors keep the
reasons in the design review's section Mutant survivors. The new overlap run
of the testbench caught none of them.
