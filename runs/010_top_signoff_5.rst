.. ============================================================================
.. 010_top_signoff_5.rst  Top sign-off with a clean working tree
.. ============================================================================

==========================================
Run 010: top sign-off, clean working tree
==========================================

1 Run
=====

Run 009 failed on two items that did not concern the layout: the pending
row for routing, which had nothing left under it, and the two top fault
rows, whose copies of the project took an uncommitted Makefile. The row
was removed (``cc3ef09``) and the sign-off command ran again, whole, in
both modes with ``--record``, on the same build as run 009 and with a clean
working tree.

2 Result
========

The run passed, SIGNOFF PASS with 30 checks in 2 hours 21 minutes. The
last lines of its log::

    PASS  drc          3 of 3 items passed, 4382 s
    PASS  routing      6 of 6 items passed, 8415 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 8 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hati_svt: 30 passed; not applicable: frozen, antenna, rebuilt, record

Its recorded figures equal run 009's: setup slack +51.8 ps, hold slack
+10.0 ps, 27,908 timed endpoints, power 159.27 mW, 20,846 cells.

Worst slack in the run's timing reports:

============= ============ ============ ============
Mode          SS           TT           FF
============= ============ ============ ============
setup, func   +51.8 ps     +199.3 ps    +274.0 ps
hold, func    +32.7 ps     +20.2 ps     +13.1 ps
hold, shift   +32.7 ps     +20.2 ps     +10.0 ps
============= ============ ============ ============

Static IR drop at the 432 bump points of each supply: 1.13% on VDD and
1.22% on VSS (limit 2.0%). DRC ran on 416 of the die's 2,079 windows.

3 Surviving mutants
===================

The mutant check passed, with five survivors of the draw. Each was applied
by hand to a copy of the RTL and run through all twelve bench runs, which
passed each time, and the RTL was read to find what the mutant changes.
None changes anything that the specification requires, so none got a
test, and the specification's list of such mutants now names the two kinds
that it lacked. This rests on reading and simulation, not on a proof.

======== ============================================ =====================================
Survivor Mutation                                     Why no port sees it
======== ============================================ =====================================
8        normalizer shift, bit 1 stuck at 0 for the   the power accumulator is at least
         arm that serves q below 8                    2^14 when read (smallest seen 16,400);
                                                      the same fault on a reachable arm
                                                      failed 11 of 12 runs
17       core gate enables' reset window never closes the strip, distributor, egress and
                                                      counter gates stay open; their
                                                      registers reload the same values
102      core snapshot condition inverted             the snapshot is taken one cycle
                                                      later, which the specification allows
105      counter gate enable stuck at 1               a gate held open while idle
107      grant of the south partition in one strip    the merge takes the other partition
         stage inverted                               of the column first
======== ============================================ =====================================
