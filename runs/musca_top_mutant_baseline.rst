musca_top: mutant analysis stopped at its baseline
==================================================

The sign-off command's mutant analysis first reruns the bench, with no mutant
on, on the RTL as its own reader sees it. That baseline failed on the
workload, although the same bench passed on the RTL:

.. code-block:: text

   report 0 word 4: got 65d75154, expected ca1422c1

Word 4 is the digest of all 1,024 results, so some results differed while the
winner did not. A trace of the result store's writes showed the two readings
apart from the first write. The collector set its lane flags with a part
select at a position computed at run time (``arrived[4*owner[3:2] +: 4]``),
which the reader turns into a shift with a negative index that the simulator
evaluates differently. Only one word in four was then written.

The flags became one register a word with fixed selects. The baseline passed,
and the analysis ran to its verdict:

==========================  =============  =============
figure                      before         after
==========================  =============  =============
baseline, workload          fails          passes
mutants caught, all         not run        27 of 30
mutants caught, control     not run        16 of 20
==========================  =============  =============

Putting the clock gate's wrapper under ``[[mutants.keep]]`` had been tried
first and changed nothing, so it was taken out again.
