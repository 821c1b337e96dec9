.. ============================================================================
.. 012_partition_outline_goal.rst  Partition sign-off under the outline goal
.. ============================================================================

==========================================
Run 012: partition under the outline goal
==========================================

1 Run
=====

The limits of both levels now hold the outline of the RTL freeze as a goal
on the die area, at most 19,200 um2 for the partition. The partition's
sign-off ran once, whole, at commit ``5bebd8b`` in a clean clone of the
repository that shares the build folder, on the layout of runs 006 and 011
(unchanged since), with ``-j 6``. It took 20 minutes, from 19:52 to 20:12
UTC. The testbench was that of run 011; the bench changes of runs 013 and
015 came later.

2 Result
========

The partition passed, and the goal that was not applicable before was
judged::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       8 of 8 items passed, 19 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS svt_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goal item reads ``die_area_um2: 19194 (at most 19200)``. The figures
equal those of run 011, as the following table gives.

=============================== ============ ============
Figure                          Run 011      Run 012
=============================== ============ ============
Setup slack, SS                 +30.7 ps     +30.7 ps
Hold slack, worst corner        +9.7 ps      +9.7 ps
Power, sustained workload       19.14 mW     19.14 mW
Static IR drop                  0.11%        0.11%
Die area                        19,194 um2   19,194 um2
Synthesized cells               37,018       37,018
Mutants killed                  93.3%        93.3%
=============================== ============ ============

3 Notes
=======

The mutant check left the four survivors of run 011 (16, 23, 96 and 98).
Run 015 records the tests and proofs that answer them. The partition's
sign-off runs only the workload run of the testbench, as its design file
lists, so a test counts for the partition's draw only in that run.
