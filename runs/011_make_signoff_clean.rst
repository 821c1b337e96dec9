.. ============================================================================
.. 011_make_signoff_clean.rst  Both levels rebuilt and signed off from a clean checkout
.. ============================================================================

====================================================
Run 011: make signoff from a clean checkout
====================================================

1 Run
=====

``make signoff`` ran once, at commit ``fb247ee``, in a fresh clone of the
repository with an empty build folder, on 8 cores (``THREADS=8``, sign-off
with ``-j 8``). It built the partition from RTL to GDS and views, ran the
partition's sign-off, built the top from RTL to GDS with its four ECO
stages and its views, gathered the hand-off views of both levels
(``make handoff``, 22 files), ran the top's sign-off, and ran the project's
own checks (``make -k checks``). Both sign-off runs were whole, in both
modes, without ``--record``, so their figures were compared with
``runs/signoff.csv`` and not written to it. The run took 3 hours 17
minutes, from 15:04 to 18:21 UTC, and ``make`` exited 0.

The rebuilt layouts equal those of runs 006 and 009: the partition's
``9_fill.def``, netlist and fast timing view and the top's
``13_eco_shift.def`` have the same SHA-256 as the build that those runs
judged, and the hand-off views differ only in the two GDS files, whose
time stamps differ.

2 Result
========

Both levels passed. The verdict lines of the two sign-off runs::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS svt_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

    PASS  drc          3 of 3 items passed, 4894 s
    PASS  routing      6 of 6 items passed, 9447 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 12 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hati_svt: 31 passed; not applicable: frozen, antenna, rebuilt

Figures of the two runs, from their reports:

=============================== ============ ============
Figure                          svt_part     hati_svt
=============================== ============ ============
Setup slack, func, SS           +30.7 ps     +51.8 ps
Hold slack, worst corner, mode  +9.7 ps      +10.0 ps
Timed endpoints                 28,624       27,908
Power, sustained workload       19.14 mW     159.27 mW
Static IR drop                  0.11%        1.22%
Synthesized cells               37,018       20,846
Wire length                     425,791 um   561,907 um
Line coverage                   98.9%        99.8%
Branch coverage                 98.9%        99.5%
Mutants killed                  93.3%        93.3%
=============================== ============ ============

The own checks that followed all passed:

==================== ===================================================
Check                Figures
==================== ===================================================
Four-state           no control output unknown after reset
Floorplan, partition utilization 52.12% (stitched), 52.76% (placed),
                     20 chains, longest 347
Cells, partition     hold buffers 0.71% of area, SLVT 16.19%, util. 53.87%
Scan, partition      20 chains, 726 shift cycles, 0 mismatches
Floorplan, top       18 chains, longest 343
Cells, top           hold buffers 5.65%, SLVT 7.22%, channels 9.94 um
Scan, top            178 chains, 68,160 bits, 0 mismatches
Flat timing          setup SS +30.4 ps, hold FF +9.7 ps, taps 3.1 / 3.5 ps,
                     insertion clk 530.7 ps, axi_clk 509.1 ps, skew clk
                     37.2 / 52.4 ps, axi_clk 10.4 / 4.5 ps (SS / FF)
Idle power           3.10% (1.772 mW of standard cells against 57.088)
==================== ===================================================

3 Notes
=======

The top's routing check took 9,447 s, against 8,415 s in run 010, on the
same layout; the drc check ran on the same 416 of 2,079 windows. The fault
rows of the top ran on copies of the project that lack the built files of
over 1 MB, as the command notes; they passed.
