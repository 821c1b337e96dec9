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

When this record was first written, the run had passed 26 checks and its
routing check was on the last tiles of its second tiling, with no marker
found in both tilings so far::

    PASS  lvs          7 of 7 items passed, 650 s
    PASS  ir           2 of 2 items passed, 790 s
    PASS  mutants      2 of 2 items passed, 3482 s
    PASS  drc          3 of 3 items passed, 4382 s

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
