.. ============================================================================
.. 020_release_rebuild.rst  Release 1.0 signed off again at the final commit
.. ============================================================================

=====================================================
Run 020: release 1.0 from a fresh clone, final commit
=====================================================

1 Run
=====

Run 019 changed the testbench's ``random`` case and added the merge-bound
check to the own checks, after run 017 had signed release 1.0 off at
commit ``13d5e1e``. The sign-off of that commit therefore no longer judged
the testbench that the repository holds. This run repeats the release
sign-off at commit ``2656ba7``, the last commit before this record.

``make signoff SIGNOFF_ARGS=--release THREADS=8 CPUS=0-7`` ran once, in a
fresh clone of that commit beside the repository's own folder, with an
empty build folder. It built the partition from RTL to GDS and views, ran
the partition's sign-off with the release bars, built the top from RTL to
GDS with its four ECO stages and its views, ran the top's sign-off with
the release bars, ran the project's own checks (``make -k checks``),
gathered the hand-off set (``make handoff``) and checked its constraints
(``make check-handoff-sdc``). It took 3 hours 49 minutes, from 15:04:44 to
18:53:45 UTC on 24 December, and ``make`` exited 0. CI and four DRC draws
(sections 5 and 6) ran beside it on the other cores.

The rebuilt layouts equal those of release 1.0. The partition's
``9_fill.def`` and fast timing view and the top's ``13_eco_shift.def`` have
the SHA-256 of runs 016, 017 and 019 (``64fb9d9b...``, ``701334c7...``,
``0ca3203f...``). The GDS of both levels equals that of the run 019 build,
on which the DRC draws of runs 019 and 020 ran, by ``strmcmp`` (exit 0; the
partition's GDS against the top's gave exit 1).

2 Result
========

Both levels passed under the release bars, with nothing open. The verdict
lines and the last checks of the two sign-off runs::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       8 of 8 items passed, 20 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS svt_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  drc          3 of 3 items passed, 5642 s
    PASS  routing      6 of 6 items passed, 10609 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 9 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hati_svt: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports give version 1.6d of the sign-off command and ``release``
true. Every figure of the two reports that run 017's table gives is the
same here, as the following table shows.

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

The top's goals are the symbol time (12,014 of at most 13,600 cycles), the
group latency (65 of at most 72) and the die area (201,679 of at most
201,700 um2). The ``random`` case's port flood of run 019 left the symbol
time, the group latency and the idle window (24,744 to 27,744 ns)
unchanged, so the power figures are those of run 017.

3 Notes printed
===============

The two runs printed the notes of run 017, and the same survivors of the
mutant draw: partition 16 and 23, top 8, 17 and 105. Run 015 gives the
test or proof of each, and run 019 the proof of partition mutant 23. The
other notes, in short:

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

Every own check passed. The following table gives their figures, which
equal those of runs 017 and 019.

==================== ===================================================
Check                Figures
==================== ===================================================
Four-state           no control output unknown after reset (6 cycles)
Monitors             every branch gate closed within its bound (latest 3
                     cycles), normalizer input at least 16,400
Merge bound          intact RTL worst 7 of 14 and 1 of 2 from the
                     partner; broken round robin 18 of 14, failed as
                     required
Stored bits          bits 0 to 2 of every stored field reach no output
                     with either SRAM model; bit 93 reaches 117
Equivalence, routed  delivered partition netlist EQUIVALENT to the RTL,
                     functional mode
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
each folder with ``COMMIT`` (``2656ba734d46``, no modified file) and
``SHA256SUMS``. The following table gives the SHA-256 of each delivered
file, to 16 digits. The GDS and SPEF files differ from those of run 017
only by the dates that they carry: the GDS equals the run 019 build's by
``strmcmp``, and each SPEF equals the sign-off run's own parasitics but for
its ``*DATE`` line. The three SPEF files of each level are equal, since the
kit has one set of RC rules for every corner. ``integration.rst`` is the
copy of the integration notes at the release commit.

================================== ================
File                               SHA-256
================================== ================
``svt_part/svt_part.gds``          a2672cdae5c4a82c
``svt_part/svt_part.lef``          5280b187a861c53c
``svt_part/svt_part.v``            5f0f27da9072fe88
``svt_part/svt_part_fast.lib``     701334c767e1d0a0
``svt_part/svt_part_fast.spef``    11efff241fdd5c9f
``svt_part/svt_part_func.sdc``     182d956ed92f4d74
``svt_part/svt_part_shift.sdc``    08b3cc433b118bb7
``svt_part/svt_part_slow.lib``     3ae81daeb225c13d
``svt_part/svt_part_slow.spef``    11efff241fdd5c9f
``svt_part/svt_part_top.lef``      74936ccaf66fb54c
``svt_part/svt_part_typical.lib``  e303f049a5374224
``svt_part/svt_part_typical.spef`` 11efff241fdd5c9f
``hati_svt/hati_svt.gds``          6eda6c52531697aa
``hati_svt/hati_svt.lef``          24ea2623b1235626
``hati_svt/hati_svt.v``            b6018d91a9b4bf8f
``hati_svt/hati_svt_fast.lib``     545c47bd515df83f
``hati_svt/hati_svt_fast.spef``    6f14794abcf4c68f
``hati_svt/hati_svt_func.sdc``     f5ff6614372cc690
``hati_svt/hati_svt_shift.sdc``    3d30cb8378289977
``hati_svt/hati_svt_slow.lib``     f958c8399fef3720
``hati_svt/hati_svt_slow.spef``    6f14794abcf4c68f
``hati_svt/hati_svt_typical.lib``  b1c05a7ce0aaf842
``hati_svt/hati_svt_typical.spef`` 6f14794abcf4c68f
``hati_svt/integration.rst``       8676b5f8e6f0c174
``hati_svt/placements.txt``        fa702ba50d745342
``hati_svt/tap_arrival_fast.txt``  91eb1d825d5eb828
``hati_svt/tap_arrival_slow.txt``  a2d326c7d1a94dff
================================== ================

5 CI
====

``.ci/run`` ran once on commit ``2656ba7``, in a second fresh clone with
an empty ``HOME``, on cores 8 to 14 beside the release run. It passed in
20 minutes 40 seconds (15:04:45 to 15:25:25 UTC). Its function checks gave
bench 15 of 15, coverage 3 of 3 and mutants 2 of 2 (survivors 8, 17 and
105), the model's self-checks passed, ``check-fourstate`` and
``check-merge-bound`` passed, and the early sign-off of the partition (5
checks) and of the top (4 checks, placement not applicable to a netlist)
passed.

6 DRC draws
===========

The window list of run 018 (the release's default draw and seeds 2 to 5)
was lost with an earlier machine, so run 019 could not join its union with
that of seeds 6 to 13. This run drew seeds 2 to 5 again on the run 019
build, whose GDS equals the release's (section 1), two at a time on 3 cores
each beside the release run::

    signoff run signoff/hati_svt.toml --only drc --seed N -j 3 --out build/signoff/drc_seedN

The default draw is that of this run's top sign-off. Every draw passed with
no marker outside the stock classes, as the following table gives.

=========== ======== ============== ============ ==========
Draw        Windows  Stock markers  Violations   Time
=========== ======== ============== ============ ==========
default     416      317,310        0            5,642 s
seed 2      416      320,006        0            6,860 s
seed 3      416      316,531        0            6,591 s
seed 4      416      314,847        0            6,460 s
seed 5      416      313,911        0            6,263 s
=========== ======== ============== ============ ==========

``scripts/drc_windows.py --list`` then read the window GDS of these five
draws and of the eight of run 019 (seeds 6 to 13, still on this machine).
The five draws of this run cover 1,147 distinct windows, the count that
runs 017 and 018 gave for the same seeds; whether they are the same
windows cannot be checked, since that list is lost. The thirteen draws
together cover 1,751 of the die's 2,079 windows (84.2%), with no
violation in any. The other 328 windows were not judged.
``runs/020_drc_windows.txt`` lists the windows and the draws that cover
each. As in run 019, a window is placed by the extent of its device
layer, so the distinct counts can undercount by one or two windows a draw.

7 Notes
=======

The layout, the hand-off set's content and the figures of release 1.0 are
those of run 017, so the integration notes' tables, which name runs 016
and 017, still stand. The DRC union above adds no new check: it counts
the windows that the sign-off's own draws judged.
