Report timing of release 1.5's RTL
==================================

``make report-timing`` at commit 9deb805 (tests/report_timing/run.sh). It
runs the patched testbench (release 1.1's, which carries the back-off runs) on
release 1.5's RTL, the copy that ``make lp-eco-source`` writes, with an edge
probe beside it. The probe drives nothing. It prints the clk edges at which a
last estimate beat is taken, a report's first pass word and back-off copy are
taken, a report's first word is loaded, a last report word is taken and the
curve store is read. ``tests/report_timing/figures.py`` pairs them. The SRAMs
are copies of the kit's models that write the word whole, as the macro does.
All three runs ended in BENCH PASS with no ERROR or FATAL line, so every
report word matched the bench's expected word. The whole output, as printed::

    test=workload,seed=1: 4 last beats, 4 first passes, 4 reports offered
      reports 0 and 1: first passes 19456 apart, first words 19438 apart
      reports 1 and 2: first passes 19456 apart, first words 19456 apart
      reports 2 and 3: first passes 19456 apart, first words 19474 apart
      report 0: first word offered 19671 cycles after its first pass word
      report 1: first word offered 19653 cycles after its first pass word
      report 2: first word offered 19653 cycles after its first pass word
      report 3: first word offered 19671 cycles after its first pass word
      report 0: first word offered 19688 cycles after its last beat
    test=held,seed=1: 5 last beats, 5 first passes, 5 reports offered
      reports 0 and 1: first passes 19456 apart, first words 38186 apart
      reports 2 and 3: first passes 19456 apart, first words 19456 apart
      reports 3 and 4: first passes 19456 apart, first words 19456 apart
      report 0: first word offered 19653 cycles after its first pass word
      report 1: first word offered 38383 cycles after its first pass word
      report 2: first word offered 19653 cycles after its first pass word
      report 3: first word offered 19653 cycles after its first pass word
      report 4: first word offered 19653 cycles after its first pass word
      report 0: first word offered 19670 cycles after its last beat
      last word taken at E=59507: first pass word at E+16, curve reads in the cycles ending at E+2 to E+18 (17 cycles)
    test=config,seed=3: 5 last beats, 5 first passes, 5 reports offered
      reports 0 and 1: first passes 19456 apart, first words 19474 apart
      reports 1 and 2: first passes 19456 apart, first words 19438 apart
      reports 2 and 3: first passes 19456 apart, first words 19434 apart
      reports 3 and 4: first passes 19456 apart, first words 19478 apart
      report 0: first word offered 19653 cycles after its first pass word
      report 1: first word offered 19671 cycles after its first pass word
      report 2: first word offered 19653 cycles after its first pass word
      report 3: first word offered 19631 cycles after its first pass word
      report 4: first word offered 19653 cycles after its first pass word
      report 0: first word offered 19670 cycles after its last beat

Winners of the reports, from the bench's expected words (word 0, rank bit and
PMI; pass p holds hypotheses 8p to 8p+7 and 32+8p to 32+8p+7):

=========  ===================================================================
run        reports 0, 1, 2, ...
=========  ===================================================================
workload   57 (pass 3), 44 (pass 1), 48 (pass 2), 25 (pass 3)
held       36 (pass 0), 57 (pass 3), 54 (pass 2), 12 (pass 1), 45 (pass 1)
config     47 (pass 1), 63 (pass 3), 18 (pass 2), none enabled, 4 (pass 0)
=========  ===================================================================

Read from it:

* A report's first word is offered 19,653 cycles after its first pass word
  when its winner is in pass 0, 1 or 2, 19,671 when the winner is in the last
  pass (pass 3), and 19,631 when no hypothesis is enabled (config, report 3).
  The 18 cycles are the selector's second read of the 16 words of a pass's
  best hypothesis (*Musca-CQI specification*, Result store): after passes 0 to
  2 it is hidden under the next pass, after the last pass it comes before the
  curve reads. With none enabled the selector skips the curve reads and the
  CQI stages. The exception is report 1 of the held run, whose words waited
  for the held stream.
* A report whose first pass starts as its last beat is taken (report 0 of each
  run) has its first pass word 17 cycles after that beat, so its first word
  comes 19,670 cycles after the beat (held and config runs, winners in passes
  0 and 1), 19,688 with the winner in the last pass (workload run). With no
  hypothesis enabled it is 17 + 19,631 = 19,648 cycles; no run here has such a
  report finding the engine idle, so that figure is the sum of the two
  measured parts.
* Reports whose first passes follow each other start 19,456 cycles apart, the
  tone issue of a report (4 x 256 x 19), and their first words differ from
  that by the change in the offset above: 19,438, 19,456 and 19,474 in the
  workload run, 19,434 and 19,478 around the report with none enabled in the
  config run. Sign-off's bench reads 19,474 between the first words of
  reports 2 and 3 of the workload run (``bench_report_cycles`` in
  ``runs/signoff.csv``), the same as here.
* With the report stream held (the held run, report 2's first pass after
  report 0's last word at E = 59,507), the next report's first pass word and
  back-off copy are taken at E+16, and the curve reads run in the 17 cycles
  that end at E+2 to E+18, that is, from the first to the 18th edge after E.
* Reports 0 and 1 of the held run are 38,186 cycles apart because the stream
  was held, not because of the engine.

The record of commit 3ede564 gave 19,456 between all first words and 19,670
for report 0 of the workload run. Those runs used the kit's SRAM models
unchanged, which OR a write into the old word, so the zero bits of every word
written after power-up stayed unknown. Every report word came out unknown in
part, each was flagged by the bench's checker with $error (20 lines in the
workload run), and the run still ended in BENCH PASS, which was all that the
script read. The winner then fell to hypothesis 0 in every report, which is
why no run showed a last-pass winner. The edge counts of the held stream
(E+16, curve reads at E+2 to E+18) do not depend on the data and are the same
in both. Since commit f0f6029 the runs use whole-word SRAM copies, and the
script fails a run with any ERROR or FATAL line.

The script fails on a bad input. Without the kit's SRAM models
(FLOW_HOME=/nonexistent) it exits 1 ("no model of fakeram_256x128"); with a
model whose write is not the expected one it exits 1. figures.py exits 1 on
the workload log of the old models ("20 error lines"). With
``TESTS="test=nosuch,seed=1"`` it exits 1 ("the run did not end in BENCH
PASS"). With ``TESTS="test=rst_clk,seed=1"`` it exits 1 because that run's
reports are cut by the reset and cannot be paired.

Not measured here: a random power-up state, and the two resets overlapping.
The power-up order that the interface gives (section Resets) comes from
reading the register port's RTL. No run of this project tests it against a
random power-up state.
