Report timing of release 1.5's RTL
==================================

``make report-timing`` at commit 3ede564 (tests/report_timing/run.sh). It
runs the patched testbench (release 1.1's, which carries the back-off runs) on
release 1.5's RTL, the copy that ``make lp-eco-source`` writes, with an edge
probe beside it. The probe drives nothing. It prints the clk edges at which a
last estimate beat is taken, a report's first pass word and back-off copy are
taken, a report's first word is loaded, a last report word is taken and the
curve store is read. ``tests/report_timing/figures.py`` pairs them. Both runs
ended in BENCH PASS. The whole output, as printed::

    test=workload,seed=1: 4 last beats, 4 first passes, 4 reports offered
      reports 0 and 1: first passes 19456 apart, first words 19456 apart
      reports 1 and 2: first passes 19456 apart, first words 19456 apart
      reports 2 and 3: first passes 19456 apart, first words 19456 apart
      report 0: first word offered 19670 cycles after its last beat
    test=held,seed=1: 5 last beats, 5 first passes, 5 reports offered
      reports 0 and 1: first passes 19456 apart, first words 38186 apart
      reports 2 and 3: first passes 19456 apart, first words 19456 apart
      reports 3 and 4: first passes 19456 apart, first words 19456 apart
      report 0: first word offered 19670 cycles after its last beat
      last word taken at E=59507: first pass word at E+16, curve reads in the cycles ending at E+2 to E+18 (17 cycles)

Read from it:

* Reports whose first passes follow each other start 19,456 cycles apart, the
  tone issue of a report (4 x 256 x 19). Their first words were 19,456 cycles
  apart in both runs. Sign-off's bench, a different simulator with its own
  starts, reads 19,474 between the first words of reports 2 and 3 of the
  workload run (``bench_report_cycles`` in ``runs/signoff.csv``). These runs
  do not show the cause of the 18 cycles.
* A report whose first pass starts as its last beat is taken offers its first
  word 19,670 cycles after that beat.
* With the report stream held (the held run, report 1 after report 0's last
  word at E = 59,507), the next report's first pass word and back-off copy are
  taken at E+16, and the curve reads run in the 17 cycles that end at E+2 to
  E+18, that is, from the first to the 18th edge after E.
* Reports 0 and 1 of the held run are 38,186 cycles apart because the stream
  was held, not because of the engine.

The script fails on a bad input. With ``TESTS="test=nosuch,seed=1"`` it
exits 1 ("the run did not end in BENCH PASS"). With ``TESTS="test=rst_clk,seed=1"``
it exits 1 because that run's reports are cut by the reset and cannot be
paired (5 last beats, 4 first passes, 3 reports offered).

Not measured here: a random power-up state, and the two resets overlapping.
The power-up order that the interface gives (section Resets) comes from
reading the register port's RTL. No run of this project tests it against a
random power-up state.
