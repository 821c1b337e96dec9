.. ============================================================================
.. 025_release_1_2_clean.rst  Release 1.2 built and signed off from a fresh clone
.. ============================================================================

=====================================================
Run 025: release 1.2, make signoff from a fresh clone
=====================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--release THREADS=8 CPUS=0-7`` ran once, in a
fresh clone of commit ``b170d1a`` beside the repository's own folder, with
an empty build folder on a machine that held no earlier build. It ran from
01:53:22 to 05:06:10 UTC on 26 December, 3 hours 13 minutes, and ``make``
exited 0. No other layout or sign-off run shared the machine. The clone's
``git status`` was clean at the end, and both ``COMMIT`` files of the
hand-off set name ``b170d1a`` with no modified file.

The steps, as the build folder's file times give them:

================================ ============== ==========================
Step                             Ended (UTC)    Output
================================ ============== ==========================
Partition, RTL to fill           01:57:21       ``9_fill.def``
Partition GDS and views          01:57:44       views at SS, TT and FF
Partition sign-off               02:10:50       ``report.json``
Top, RTL to the shift ECO stage  02:14:29       ``13_eco_shift.def``
Top GDS and views                02:15:03       views at SS, TT and FF
Top sign-off                     04:42:35       ``report.json``
Own checks                       04:57:14       15 targets of ``make checks``
Hand-off set                     05:02:18       ``SHA256SUMS`` of each level
Hand-off constraints check       05:06:10       24 comparisons
================================ ============== ==========================

The layouts are those of run 024: the partition's netlist, abstract and
timing views at SS, TT and FF, the top's netlist, abstract and timing
views, and every hand-off constraint file have the checksums that run 024
recorded (section 4). The checksum of the partition's ``9_fill.def`` is
``6f9ac92449a297c0...`` and that of the top's ``13_eco_shift.def``
``582ef742b86aa088...``; run 024 did not record them. ``make pictures``,
run in the clone after ``make signoff``, drew the six pictures in ``doc/``
equal byte for byte to those drawn from run 024's layouts.

2 Sign-off
==========

Both levels passed under the release bars, and both reports give version
1.6d of the sign-off command and ``release`` true, with no check left
unrun. The top's record check compared its figures with the record that
run 024 wrote, and all 19 items passed. The verdict lines::

    PASS  drc          3 of 3 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 653 s
    PASS  ir           2 of 2 items passed, 766 s
    PASS  faults       8 of 8 items passed, 14 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS svt_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  mutants      2 of 2 items passed, 3259 s
    PASS  drc          3 of 3 items passed, 4449 s
    PASS  routing      6 of 6 items passed, 8833 s
    PASS  faults       4 of 4 items passed, 8 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hati_svt: 31 passed; not applicable: frozen, antenna, rebuilt

The figures lines of the two runs::

    figures: bench_symbol_cycles=12014 bench_group_latency_cycles=65 bench_idle_from_ns=24744
      bench_idle_to_ns=27744 synth_cells=36572 die_area_um2=19194 core_area_um2=18599
      cell_area_um2=6307.4 wire_length_um=3.672e+05 power_mw=18.925 period_ns=1
      setup_slack_ns=0.035248 hold_slack_ns=0.012047 timed_endpoints=28644 exceptions=4
      excepted_endpoints=0
    figures: bench_symbol_cycles=12014 bench_group_latency_cycles=65 bench_idle_from_ns=24744
      bench_idle_to_ns=27744 synth_cells=20746 die_area_um2=2.0168e+05 core_area_um2=1.9963e+05
      cell_area_um2=4515.1 wire_length_um=5.4927e+05 power_mw=157.35 period_ns=1
      setup_slack_ns=0.048879 hold_slack_ns=0.012179 timed_endpoints=27908 exceptions=8
      excepted_endpoints=8 max_delays_ns=1

The mutant draws caught 28 of 30 and 20 of 20 control mutants in the
partition and 28 of 30 and 18 of 20 in the top. The survivors are those
of run 024 with the same numbers: top 9, 18, 103 and 107, partition 17 and
24. The proofs that answer them (``make proof-mutant-8``, ``make
formal-mutant-8``, ``make proof-mutant-part-16``, ``make
proof-mutant-part-23``) are not part of ``make signoff`` and were not run
again; ``make check-monitors`` and ``make check-part-bench``, which answer
top 18, 103 and 107, ran and passed (section 3). The DRC judged the
default draws, 42 of the partition's 210 windows and 416 of the top's
2,079.

The main figures are given in the following table. Every one equals run
024's.

============================== ============== ==============
Figure                         Limit          Run 025
============================== ============== ==============
Partition setup, SS            >= 0           +35.2 ps
Partition hold                 >= 0           +12.0 ps
Partition IR drop              1.0%           0.12%
Partition power                none           18.93 mW
Partition synthesis cells      54,000         36,572
Top setup, SS                  >= 0           +48.9 ps
Top hold                       >= 0           +12.2 ps
Top IR drop                    2.0%           1.21%
Top power                      none           157.35 mW
Top wire length                record +-2%    549,269 um
Symbol time (cycles)           13,600         12,014
Group latency (cycles)         72             65
============================== ============== ==============

3 Own checks
============

``make -k checks`` ran its 15 targets and each passed: four-state,
monitors, merge bound, stored bits, the partition testbench (whose copies
without the group bound and with top mutant 108 failed, as the target
requires), the equivalence proof of the routed partition netlist
(``Verdict: EQUIVALENT (exit 0)``, functional mode), floorplan at the scan
stage and after placement, cells and scan of the partition, floorplan,
cells and scan of the top, flat timing and idle power. ``make handoff``
gathered 18 files for the partition and 26 for the top, and ``make
check-handoff-sdc`` matched all 24 comparisons (two levels, two modes, SS,
TT and FF, setup and hold) to 0.1 ps. Their figures:

================================ ============== ==============
Figure                           Limit          Run 025
================================ ============== ==============
Partition utilization            53%            53.19%
Partition SLVT share             28%            15.08%
Partition hold buffers           10% of area    0.97%
Top hold buffers                 10% of area    6.22%
Top SLVT share                   28%            6.37%
Channel width                    12 um          9.94 um
Scan chains, longest (top)       none           178, 347
Scan bits compared, mismatches   none           68,120, 0
Flat setup SS / hold FF          >= 0           +27.9 / +12.0 ps
Tap spread SS / FF (flat)        20 ps          11.9 / 10.4 ps
Insertion clk / axi_clk, SS      600 / 700 ps   523.9 / 487.5 ps
Flat skew clk SS / FF            100 ps         65.6 / 64.3 ps
Flat skew axi_clk SS / FF        100 ps         27.0 / 15.3 ps
Idle power, standard cells, SS   15%            14.33%
================================ ============== ==============

4 Hand-off set
==============

The set in the clone's ``build/handoff`` names commit ``b170d1a``. Its
checksums, as ``SHA256SUMS`` gives them, are listed in the following table
(first 16 hex digits), with a mark where they differ from run 024's. The
``COMMIT`` files name another commit. The GDS files carry the time they
were written in their library and structure records, and the SPEF files
in their ``*DATE`` line, so their checksums differ; they were not compared
with run 024's files otherwise, since those files were not kept.

========== ============================ ================== ==========
Level      File                         SHA-256            Run 024
========== ============================ ================== ==========
svt_part   COMMIT                       c2146d237d43a51e   differs
svt_part   svt_part.gds                 f691c00055b31f46   differs
svt_part   svt_part.lef                 345244f059f05a5c   equal
svt_part   svt_part.v                   4ce8c68be38289f9   equal
svt_part   svt_part_fast.lib            7288b9730fd121cf   equal
svt_part   svt_part_fast.spef           5b82ca3ace8636d4   differs
svt_part   svt_part_func_fast.sdc       3c4424ac8244d83b   equal
svt_part   svt_part_func_slow.sdc       7f564b3335b71eb7   equal
svt_part   svt_part_func_typical.sdc    ecfee36537254852   equal
svt_part   svt_part_shift_fast.sdc      2275b89b8ccfe869   equal
svt_part   svt_part_shift_slow.sdc      ebc08c7d28f3e780   equal
svt_part   svt_part_shift_typical.sdc   89707ba9057810f6   equal
svt_part   svt_part_slow.lib            917091f31ec6f8cd   equal
svt_part   svt_part_slow.spef           5b82ca3ace8636d4   differs
svt_part   svt_part_top.lef             eb786dfdf5eed11d   equal
svt_part   svt_part_typical.lib         5345f82428d24959   equal
svt_part   svt_part_typical.spef        5b82ca3ace8636d4   differs
hati_svt   COMMIT                       c2146d237d43a51e   differs
hati_svt   flat_timing.txt              a7fa800f54600182   equal
hati_svt   hati_svt.gds                 9ff9e6878641701b   differs
hati_svt   hati_svt.lef                 1bf3135c61aeff73   equal
hati_svt   hati_svt.v                   54233a0301426bb9   equal
hati_svt   hati_svt_fast.lib            d1a8fb9088c0d7e3   equal
hati_svt   hati_svt_fast.spef           013dcb9a7db880af   differs
hati_svt   hati_svt_func_fast.sdc       b298dcff34aca2ee   equal
hati_svt   hati_svt_func_slow.sdc       707a1e0fa72d4381   equal
hati_svt   hati_svt_func_typical.sdc    930f4770cdcbf0ff   equal
hati_svt   hati_svt_shift_fast.sdc      721363c5bdb546f5   equal
hati_svt   hati_svt_shift_slow.sdc      737d2fe02480a92d   equal
hati_svt   hati_svt_shift_typical.sdc   c1a39fb981a4d612   equal
hati_svt   hati_svt_slow.lib            f024dc46c0cd2819   equal
hati_svt   hati_svt_slow.spef           013dcb9a7db880af   differs
hati_svt   hati_svt_typical.lib         ce449442b6c69d0c   equal
hati_svt   hati_svt_typical.spef        013dcb9a7db880af   differs
hati_svt   htree.tcl                    c2f7fc105460c079   equal
hati_svt   idle_power.txt               92e076bf3ac25efc   equal
hati_svt   integration.rst              008d61391a2afc05   equal
hati_svt   placements.txt               867f6a17b7715948   equal
hati_svt   port_budgets.rst             b475c6637cae428b   equal
hati_svt   tap_arrival_fast.txt         fa8ce0b768914603   equal
hati_svt   tap_arrival_slow.txt         e4c0e306de22cd87   equal
hati_svt   tap_report.tcl               472e062ce48818d0   equal
========== ============================ ================== ==========

5 Not run
=========

* The mutant proofs and formal jobs named in section 2, which ``make
  signoff`` does not run.
* DRC draws beyond the default: the other 168 windows of the partition
  (run 024 judged 148 of 210 in 16 draws of the same layout) and 1,663 of
  the top.
* CI, which is not part of ``make signoff``.
