.. ============================================================================
.. 017_release.rst  Release 1.0, make signoff from a fresh clone
.. ============================================================================

==============================================
Run 017: release 1.0 from a fresh clone
==============================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--release`` ran once, at commit ``13d5e1e``,
in a fresh clone of the repository with an empty build folder, on 8 cores
(``THREADS=8``, ``CPUS=0-7``, sign-off with ``-j 8``). It built the
partition from RTL to GDS and views, ran the partition's sign-off with the
release bars, built the top from RTL to GDS with its four ECO stages and
its views, ran the top's sign-off with the release bars, ran the project's
own checks (``make -k checks``), gathered the hand-off set
(``make handoff``) and checked its constraints
(``make check-handoff-sdc``). The run took 3 hours 42 minutes, from 03:39:56 to 07:22:09 UTC, and
``make`` exited 0. Two DRC draws of run 018 ran beside it on other cores.

The rebuilt layouts equal those of run 016: the partition's ``9_fill.def``
and fast timing view and the top's ``13_eco_shift.def`` have the same
SHA-256 as that build (``64fb9d9b...``, ``701334c7...``, ``0ca3203f...``).

2 Result
========

Both levels passed under the release bars, with nothing open. The verdict
lines and the last checks of the two sign-off runs::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       8 of 8 items passed, 19 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS svt_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  drc          3 of 3 items passed, 5537 s
    PASS  routing      6 of 6 items passed, 10491 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 12 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hati_svt: 31 passed; not applicable: frozen, antenna, rebuilt

The top's goals are the symbol time (12,014 of at most 13,600 cycles), the
group latency (65 of at most 72) and the die area (201,679 of at most
201,700 um2), so the outline goal of the top is judged here for the first
time in a whole run. The following table gives the main figures from the
two reports.

=============================== ============ ============
Figure                          svt_part     hati_svt
=============================== ============ ============
Setup slack, func, SS           +30.7 ps     +51.8 ps
Hold slack, worst corner, mode  +9.7 ps      +10.0 ps
Timed endpoints                 28,624       27,908
Power, sustained workload       19.14 mW     159.27 mW
Static IR drop                  0.11%        1.22%
Synthesized cells               37,018       20,846
Die area                        19,194 um2   201,679 um2
Wire length                     425,791 um   561,907 um
Line coverage                   100.0%       99.8%
Branch coverage                 100.0%       99.5%
Mutants, general / control      28/30, 20/20 28/30, 19/20
DRC markers outside stock rules 0            0
Router markers                  0            0
=============================== ============ ============

3 Notes printed
===============

The two runs printed the following notes, besides the survivors of the
mutant draw, which are those of run 015 (partition 16 and 23, top 8, 17 and
105) with the tests and proofs that it records.

* Paths that touch the SRAMs are estimates, since their timing views are
  typical only, and their power is only what their views and the limits
  state, so power and IR drop are estimates too.
* One set of RC rules serves the slow and the fast corner.
* The equivalence check compared only with ``scan_en`` and ``scan_mode``
  low, and left the scan outputs uncompared. At the partition, 416 of
  21,217 compare points rest on 20,000 random cycles and are not a full
  proof.
* The kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted. At the top the partitions were
  traced to their pins and not checked inside.
* The deck ran on 42 of the partition's 210 windows and on 416 of the top's
  2,079 (317,310 markers at the top and 15,696 in the partition lie in
  rules that stock blocks break too, and are not judged).
* Activity for power comes from a run without cell delays, so glitch power
  is left out. Mode shift was not searched for crossings, and the crossing
  check is structural only.
* Nets with a non-default rule were held to the LEF's spacing, not to that
  rule's. The kit has no antenna rules.
* The fault rows ran on copies of the project that lack its built files of
  over 1 MB.

4 Own checks and hand-off
=========================

Every own check passed, with the figures of runs 011 and 016. The
following table gives them.

==================== ===================================================
Check                Figures
==================== ===================================================
Four-state           no control output unknown after reset (6 cycles)
Monitors             every branch gate closed within its bound, normalizer
                     input at least 16,400
Floorplan, partition utilization 52.12% (stitched), 52.76% (placed),
                     20 chains, longest 347
Cells, partition     hold buffers 0.71% of area, SLVT 16.19%, util. 53.87%
Scan, partition      20 chains, 7,594 bits compared, 0 mismatches
Floorplan, top       18 chains, longest 343
Cells, top           hold buffers 5.65%, SLVT 7.22%, channels 9.94 um
Scan, top            178 chains, longest 347, 68,160 bits, 0 mismatches
Flat timing          setup SS +30.4 ps, hold FF +9.7 ps, taps 3.1 / 3.5 ps,
                     worst boundary setup SS 88.7 ps (``u_part0``)
Idle power           3.10% (1.772 mW of standard cells against 57.088)
Hand-off constraints every slack at SS as signed, both levels and modes
==================== ===================================================

The hand-off check printed::

    svt_part  func   setup  SS  slack     30.7 ps  signed     30.7 ps  matches
    svt_part  shift  hold   SS  slack     17.3 ps  signed     17.3 ps  matches
    hati_svt  func   setup  SS  slack     51.8 ps  signed     51.8 ps  matches
    hati_svt  shift  hold   SS  slack     32.7 ps  signed     32.7 ps  matches
    check-handoff-sdc: PASS

``make handoff`` delivered 14 files for the partition and 17 for the top,
each folder with ``COMMIT`` (``13d5e1e327b5``, no modified file). The
following table gives the SHA-256 of each delivered file, to 16 digits.
The three SPEF files of each level are equal, since the kit has one set of
RC rules for every corner.

================================== ================
File                               SHA-256
================================== ================
``svt_part/COMMIT``                cc97a3cf94f4b5d8
``svt_part/svt_part.gds``          a7ad49a60d1dbc01
``svt_part/svt_part.lef``          5280b187a861c53c
``svt_part/svt_part.v``            5f0f27da9072fe88
``svt_part/svt_part_fast.lib``     701334c767e1d0a0
``svt_part/svt_part_fast.spef``    cdbe9c0a94b6c658
``svt_part/svt_part_func.sdc``     182d956ed92f4d74
``svt_part/svt_part_shift.sdc``    08b3cc433b118bb7
``svt_part/svt_part_slow.lib``     3ae81daeb225c13d
``svt_part/svt_part_slow.spef``    cdbe9c0a94b6c658
``svt_part/svt_part_top.lef``      74936ccaf66fb54c
``svt_part/svt_part_typical.lib``  e303f049a5374224
``svt_part/svt_part_typical.spef`` cdbe9c0a94b6c658
``hati_svt/COMMIT``                cc97a3cf94f4b5d8
``hati_svt/hati_svt.gds``          89e0300ee4ac266e
``hati_svt/hati_svt.lef``          24ea2623b1235626
``hati_svt/hati_svt.v``            b6018d91a9b4bf8f
``hati_svt/hati_svt_fast.lib``     545c47bd515df83f
``hati_svt/hati_svt_fast.spef``    0079b3c499f04b46
``hati_svt/hati_svt_func.sdc``     f5ff6614372cc690
``hati_svt/hati_svt_shift.sdc``    3d30cb8378289977
``hati_svt/hati_svt_slow.lib``     f958c8399fef3720
``hati_svt/hati_svt_slow.spef``    0079b3c499f04b46
``hati_svt/hati_svt_typical.lib``  b1c05a7ce0aaf842
``hati_svt/hati_svt_typical.spef`` 0079b3c499f04b46
``hati_svt/integration.rst``       e32eba7ce6930261
``hati_svt/placements.txt``        fa702ba50d745342
``hati_svt/tap_arrival_fast.txt``  91eb1d825d5eb828
``hati_svt/tap_arrival_slow.txt``  a2d326c7d1a94dff
================================== ================

5 Notes
=======

The top's routing check took 10,491 s, against 9,447 s in run 011, with
the DRC draws of run 018 on the other cores. Nothing failed and nothing
was skipped beyond the notes above. The checks of CI were not run in this
run.

