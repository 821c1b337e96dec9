.. ============================================================================
.. 021_release_handoff.rst  Release 1.0 with the full hand-off set
.. ============================================================================

===================================================
Run 021: release 1.0 with the complete hand-off set
===================================================

1 Cause
=======

A reading of the hand-off set of run 020 against the requirements'
hand-off list found it short. It held the tap-arrival report but not the
H-tree script that made it, and the port budgets and the flat timing and
idle-power figures stood only in the specification and the integration
notes (design review, items L7 and L8). Commit ``213329a`` made ``make
handoff`` deliver them:

* ``htree.tcl`` and ``tap_report.tcl``, the scripts of the H-tree and of
  its report
* ``port_budgets.rst``, the specification's section on the partition port
  budgets, with their derivation and the flat proof at each placement
* ``flat_timing.txt`` and ``idle_power.txt``, the figures that the flat
  timing and idle-power checks printed, by mode and corner

The gather fails on a check log that holds no figures. It was seen to fail
so, with a log without figures put in place of the flat timing logs. The
same commit made the integration notes list the new files and name the
release run in their tables.

2 Run
=====

``make signoff SIGNOFF_ARGS=--release THREADS=8 CPUS=0-7`` ran once, in a
fresh clone of commit ``213329a`` beside the repository's own folder, with
an empty build folder. It took 3 hours 45 minutes, from 20:27:58 on
24 December to 00:13:05 UTC on 25 December, and ``make`` exited 0. CI
(section 5) and four DRC draws (section 6) ran beside it on the other
cores.

The layouts equal those of runs 016, 017 and 020. The partition's
``9_fill.def`` and fast timing view and the top's ``13_eco_shift.def``
have the same SHA-256 (``64fb9d9b...``, ``701334c7...``, ``0ca3203f...``).
The delivered GDS of both levels equals that of run 020 by ``strmcmp``
(exit 0), and each delivered SPEF equals run 020's but for its ``*DATE``
line.

3 Result
========

Both levels passed under the release bars, with nothing open. The verdict
lines of the two sign-off runs::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       8 of 8 items passed, 18 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS svt_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  drc          3 of 3 items passed, 5505 s
    PASS  routing      6 of 6 items passed, 10546 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 12 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hati_svt: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports give version 1.6d of the sign-off command and ``release``
true. The figures that the reports print are those of run 020, as the
following table gives.

=============================== ============ ============
Figure                          svt_part     hati_svt
=============================== ============ ============
Setup slack, func, SS           +30.7 ps     +51.8 ps
Hold slack, worst corner, mode  +9.7 ps      +10.0 ps
Timed endpoints                 28,624       27,908
Power, sustained workload       19.14 mW     159.27 mW
Synthesized cells               37,018       20,846
Die area                        19,194 um2   201,679 um2
Wire length                     425,791 um   561,907 um
Symbol time, group latency      12,014, 65   12,014, 65
=============================== ============ ============

The runs printed the notes of run 020 (its record, section 3), with the
same survivors of the mutant draw: partition 16 and 23, top 8, 17 and 105.
Run 015 gives the test or proof of each, and run 019 the proof of
partition mutant 23. The top's default DRC draw judged 416 of 2,079
windows, with 317,310 markers in the 15 rules that stock blocks also
break, and none outside them.

4 Own checks and hand-off
=========================

Every own check passed, with the figures of runs 017 and 020. The flat
timing figures, the table of boundary slack by placement and the
idle-power figures are equal line for line to those of run 020. In short:

==================== ===================================================
Check                Figures
==================== ===================================================
Four-state           PASS
Monitors             latest branch gate closing 3 cycles against its
                     bound, normalizer input at least 16,400
Merge bound          intact 7 of 14, broken round robin 18 of 14, failed
                     as required
Stored bits          bits 0 to 2 reach no output, bit 93 reaches 117
Equivalence, routed  EQUIVALENT, functional mode
Cells, partition     hold buffers 0.71%, SLVT 16.19%, util. 53.87%
Cells, top           hold buffers 5.65%, SLVT 7.22%, channels 9.94 um
Scan, top            178 chains, longest 347, 68,160 bits, 0 mismatches
Flat timing          setup SS +30.4 ps, hold FF +9.7 ps, taps 3.1 / 3.5 ps
Idle power           3.10%
Hand-off constraints every slack at SS as signed, both levels and modes
==================== ===================================================

``make handoff`` delivered 14 files for the partition and 22 for the top,
each folder with ``COMMIT`` (``213329a10e9c``, no modified file) and
``SHA256SUMS``. The following table gives the SHA-256 of each file to 16
digits and marks those that differ from run 020. The GDS and SPEF files
differ by their dates alone (section 2). ``integration.rst`` is the copy
at the release commit, which names run 020 for the figures that this run
repeated.

================================== ================ =====================
File                               SHA-256          Against run 020
================================== ================ =====================
``svt_part/svt_part.gds``          1a3655fbe1ffcd87 dates only
``svt_part/svt_part.lef``          5280b187a861c53c same
``svt_part/svt_part.v``            5f0f27da9072fe88 same
``svt_part/svt_part_fast.lib``     701334c767e1d0a0 same
``svt_part/svt_part_fast.spef``    16a75bfe4975001f dates only
``svt_part/svt_part_func.sdc``     182d956ed92f4d74 same
``svt_part/svt_part_shift.sdc``    08b3cc433b118bb7 same
``svt_part/svt_part_slow.lib``     3ae81daeb225c13d same
``svt_part/svt_part_slow.spef``    16a75bfe4975001f dates only
``svt_part/svt_part_top.lef``      74936ccaf66fb54c same
``svt_part/svt_part_typical.lib``  e303f049a5374224 same
``svt_part/svt_part_typical.spef`` 16a75bfe4975001f dates only
``hati_svt/hati_svt.gds``          8624829a8af8dcf6 dates only
``hati_svt/hati_svt.lef``          24ea2623b1235626 same
``hati_svt/hati_svt.v``            b6018d91a9b4bf8f same
``hati_svt/hati_svt_fast.lib``     545c47bd515df83f same
``hati_svt/hati_svt_fast.spef``    3178cd90a6a4cd78 dates only
``hati_svt/hati_svt_func.sdc``     f5ff6614372cc690 same
``hati_svt/hati_svt_shift.sdc``    3d30cb8378289977 same
``hati_svt/hati_svt_slow.lib``     f958c8399fef3720 same
``hati_svt/hati_svt_slow.spef``    3178cd90a6a4cd78 dates only
``hati_svt/hati_svt_typical.lib``  b1c05a7ce0aaf842 same
``hati_svt/hati_svt_typical.spef`` 3178cd90a6a4cd78 dates only
``hati_svt/htree.tcl``             c2f7fc105460c079 new
``hati_svt/tap_report.tcl``        472e062ce48818d0 new
``hati_svt/tap_arrival_slow.txt``  a2d326c7d1a94dff same
``hati_svt/tap_arrival_fast.txt``  91eb1d825d5eb828 same
``hati_svt/port_budgets.rst``      2b7c05bd013e3d8d new
``hati_svt/placements.txt``        fa702ba50d745342 same
``hati_svt/flat_timing.txt``       d174ba2173de4183 new
``hati_svt/idle_power.txt``        234c9a11f4641d4b new
``hati_svt/integration.rst``       d79eab3d29ca1868 changed notes
================================== ================ =====================

The hand-off check printed, for the top::

    hati_svt  func   setup  SS  slack     51.8 ps  signed     51.8 ps  matches
    hati_svt  func   hold   SS  slack     32.7 ps  signed     32.7 ps  matches
    hati_svt  shift  setup  SS  slack    964.8 ps  signed    964.8 ps  matches
    hati_svt  shift  hold   SS  slack     32.7 ps  signed     32.7 ps  matches
    check-handoff-sdc: PASS

5 CI
====

``.ci/run`` ran on commit ``213329a`` in a second fresh clone, with
``HOME`` set to an empty folder, on cores 8 to 14. It passed in 19 minutes
22 seconds (20:51:34 to 21:10:56 UTC): bench 15 of 15, coverage 3 of 3,
mutants 2 of 2 (survivors 8, 17 and 105), ``check-fourstate``,
``check-merge-bound`` and ``check-floorplan`` passed, and the early
sign-off of both levels passed. A first attempt, started with the whole
environment cleared rather than only ``HOME``, stopped in the four-state
check on the unset path of the machine's layout flow, which the machine
sets for every user, and is not counted.

6 DRC draws
===========

Four more draws of the top's DRC (seeds 14 to 17) ran on the run 019
build, whose GDS equals the release's, two at a time on 3 cores each::

    signoff run signoff/hati_svt.toml --only drc --seed N -j 3 --out build/signoff/drc_seedN

=========== ======== ============== ============ ==========
Draw        Windows  Stock markers  Violations   Time
=========== ======== ============== ============ ==========
seed 14     416      317,012        0            6,726 s
seed 15     416      317,930        0            6,787 s
seed 16     416      316,968        0            6,342 s
seed 17     416      318,318        0            6,544 s
=========== ======== ============== ============ ==========

``scripts/drc_windows.py --list`` then read the window GDS of run 020's
default draw and of seeds 2 to 17. The default draw of this run's top
sign-off gave the marker count of run 020's (317,310) on the same GDS, and
its windows were not listed again. The seventeen draws together judged
1,877 of the die's 2,079 windows (90.3%), with no violation in any, up from
1,751 after thirteen draws. The other 202 windows were not judged.
``runs/021_drc_windows.txt`` lists the windows and the draws that cover
each.
