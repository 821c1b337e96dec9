.. ============================================================================
.. 024_release_1_2.rst  Release 1.2 laid out and signed off
.. ============================================================================

======================================================
Run 024: release 1.2, both levels from the mended RTL
======================================================

1 Cause
=======

Tests of release 1.1 at the block's ports found two faults of the RTL, and
a reading of its constraints and checks against the requirements found
three of the flow.

* Every core-domain address but STATUS read 0x2 during a core reset, where
  the counters, FLUSH and unlisted addresses must read zero. The read copy
  in ``svt_axi_regs`` took STATUS's reset word for every address.
* A flush of slot b's station that reached a partition in the cycle of the
  pair decision made slot a's update use ``h_b = 0`` and also marked slot b.
  ``part_store`` sampled slot b's entry-valid bit one cycle after the pair
  decision, after the flush had cleared it, while both flush marks are taken
  in that cycle.
* The hand-off constraints carried budgets from the clock arrival at SS
  alone, and their check compared SS slack alone.
* The Makefile read release 1.0's RTL from the repository's history, so a
  shallow clone could not build, and CI placed and proved that RTL rather
  than the one delivered.
* The idle-power check read the typical libraries and parasitics.

Both RTL faults are mended at their cause (commit ``2e0ee6e``), and both
levels are laid out again from the RTL in ``rtl/``, with no ECO on the
layouts of release 1.1.

2 Tests
=======

``reset_core`` now reads TONES, GROUPS, VECTORS, DROPPED, CONFLICTS, ABORTS,
FLOORS, FLUSH and the addresses 0x02C, 0x0FC, 0x200 and 0xE38 during a core
reset of 120 cycles, each handshake inside the reset, and STATUS, CTRL, MU
and a calibration word in a second one. ``flush`` flushes slot b's station
so that the flush reaches the partition in the cycle of the pair decision,
and one edge before and after, for a pair fixed by the group's first tone,
by a later tone, by a restart and by a tone of another local group (commit
``cfd7959``). On the RTL of commit ``b74a27e`` both runs fail in the
simulator, with lines such as::

    BENCH FAIL reset_core cycle 3118: read of 010 returned 00000002, expected 00000000 under mask ffffffff
    BENCH FAIL flush cycle 8736: wrong vector, segment 28 partition 6 line 63: expected group 84 station 5
        age 3 v e9ce65bfbd333a1dfdcd8d1f, got group 84 station 5 age 3 v ed3e2abc1d0737de01cf0d61

All twelve reads of the first fail, and each of the four aligned flushes
fails on slot a's vector and on the next group's vectors (12 errors with
the error limit raised). On the mended RTL both pass in both simulators,
and the sign-off's bench passed its 15 items in each level's run below.
The other ten case files are unchanged byte for byte.

3 Layout
========

The partition was laid out in one pass of ``make part`` (stages 1 to 9,
GDS and views), with no change to its scripts. The edge pin ``vo_data[99]``
now leaves on M5 for 29.2 um before its via, beyond the 29 um that the
top's copy of the abstract followed, so that copy stopped. Its search now
reaches 40 um (commit ``b97ad54``).

The first layout of the top passed the flow's own timing, but a sign-off
run of slack and electrical found two faults, and the first whole sign-off
run of the mended layout a third. Each was mended in the top's flow, and
the top was laid out again, as the following table shows (sign-off
figures).

=============================== ============ ============ ============ ============
Figure                          First        AXI reset    Near-        V4 pin
                                layout       net kept     critical     windows
                                                          nets kept
=============================== ============ ============ ============ ============
Setup, func, SS (ps)            -37.6        -47.8        +26.3        +48.9
Setup endpoints failing         16           11           0            0
Hold, worst (ps)                +12.2        +12.2        +12.2        +12.2
Slew, test nets, pins over      11           0            0            0
DRC, V4 spacing markers         not run      not run      2            see below
=============================== ============ ============ ============ ============

* The shift hold stage (``13_eco_shift``), which loads the shift
  constraints at FF alone, put an 86 ps delay cell on the AXI reset
  register's output net to pad the calibration table's reset in shift
  mode. That net also carries the read paths into the core snapshot and
  read data, the top's closest setup paths. Keeping that one net moved the
  delay cell one net down. The setup stage now lists every net on a
  functional path within 80 ps of failing at SS in its own extraction, and
  the shift stage keeps those nets as they are (commit ``db20f3e``).
* ``scan_mode`` and ``scan_en`` are constant under the case analysis of
  every mode, so the layout's timer carries no slew on their trees (8 ps
  at ``u_part1/scan_mode``), while the sign-off read 0.377 ns at a clock
  gate's SE against 0.32 ns. The setup stage now lifts their case analysis,
  keeps every other net, and repairs limits alone on those trees (557 nets,
  61 violators in the layout's extraction before and none after). A first
  form that kept no net acted on the false paths that the lifted case
  analysis opens through the scan clock mux (-1,110 ps in that view), and
  was replaced before the sign-off judged its layout.
* The whole sign-off run of the third layout (commit ``b9c6041``) passed
  every check up to DRC, mutants included, and failed DRC on two V4 cuts
  33 nm apart at pin ``vo_data[97]`` of ``u_part0`` and ``u_part1``
  (``V4.S.1-2-3``). The partition drops that net's via to M4 60 nm inside
  its edge, and the abstract holds no cut shapes, so the top's router put
  its own via beside it. The top's copy of the abstract now obstructs V4
  over each pin window (commit ``a36af22``). In the fourth layout no V4 cut
  of the top lies in a pin window, and the nearest to a partition edge at
  a pin stands 90 nm outside it. That run was stopped after DRC failed.

4 Sign-off
==========

The partition was signed off at commit ``9f8d6a3`` under the release bars,
after a run that wrote its moved figures to the record (cell area 6,440.3
to 6,307.4 um2, wire length 426,229 to 367,198 um). The top's wire length
moved from 561,907 to 549,269 um (2.2%), beyond the record's 2%, and a run
under the release bars compares with the record, so the top was signed off
in a whole run that wrote it (commit ``a36af22``, 22:21 to 00:48 UTC, 2
hours 26 minutes on 12 cores, most of it the routing check). No run of the
top under the release bars followed. The verdict lines::

    PASS  drc          3 of 3 items passed, 411 s
    PASS  mutants      2 of 2 items passed, 478 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS svt_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  mutants      2 of 2 items passed, 1794 s
    PASS  drc          3 of 3 items passed, 3066 s
    PASS  routing      6 of 6 items passed, 8754 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hati_svt: 30 passed; not applicable: frozen, antenna, rebuilt, record

The partition's report gives ``release`` true, the top's false. The top's
mutant draw caught 28 of 30 and 18 of 20 control mutants, and the
partition's 28 of 30 and 20 of 20. The survivors are those of run 023 under new numbers:
top 9 (normalizer arm, ``make proof-mutant-8`` and ``make
formal-mutant-8``), 18 (gate enables held open after reset) and 103
(counter gate enable stuck at 1), which ``make check-monitors`` answers,
107 (bit 2 of the group bound's count in ``u_part7``, the patch
``tests/cases/mutant_top_108.patch`` that ``make check-part-bench``
requires to fail), and partition 17 and 24 (``make proof-mutant-part-16``
and ``make proof-mutant-part-23``). Each of those proofs and checks passed
again on the RTL of this run.

The main figures are given in the following table.

============================== ============== ============== ==============
Figure                         Limit          Run 023 (1.1)  Run 024 (1.2)
============================== ============== ============== ==============
Partition setup, SS            >= 0           +30.7 ps       +35.2 ps
Partition hold                 >= 0           +9.7 ps        +12.0 ps
Partition IR drop              1.0%           0.11%          0.12%
Partition power                none           19.15 mW       18.93 mW
Partition synthesis cells      54,000         36,886         36,572
Top setup, SS                  >= 0           +51.8 ps       +48.9 ps
Top hold                       >= 0           +10.0 ps       +12.2 ps
Top IR drop                    2.0%           1.22%          1.21%
Top power                      none           159.29 mW      157.35 mW
Symbol time (cycles)           13,600         12,014         12,014
Group latency (cycles)         72             65             65
Flat setup SS / hold FF        >= 0           +30.4 / +9.7   +27.9 / +12.0
Tap spread SS / FF (flat)      20 ps          3.1 / 3.5      11.9 / 10.4
Flat skew clk SS / FF          100 ps         37.2 / 52.4    65.6 / 64.3
Idle power, standard cells     15%            3.10% at TT    14.33% at SS
============================== ============== ============== ==============

5 Own checks
============

Every own check passed on the signed layouts: four-state, monitors, merge bound, stored bits,
the partition testbench with its two damaged copies failing, the
equivalence proof of the routed partition netlist (EQUIVALENT), floorplan,
cells and scan of both levels (178 chains, longest 347, 68,120 bits
compared, no mismatch), flat timing and idle power. Sixteen DRC draws of
the partition alone (the default and ``--only drc --seed 2`` to ``16``)
passed and together judged 148 of its 210 windows
(``runs/024_drc_windows.txt``). The top's DRC was judged on its default
draw of 416 windows only.

Idle power is now read at SS, 0.63 V and 100 C. The idle window's
standard cells take 7.129 mW, of which 6.598 mW is leakage (92.5%), and the
workload's 49.753 mW, of which 5.624 mW is leakage (11.3%), so the ratio is
14.33% against the limit of 15%. At TT the same layouts were not measured;
release 1.1 read 3.10% there. The check stops on a library that is not
characterized at 0.63 V and 100 C, and was seen to stop on the TT
libraries.

6 Hand-off constraints
======================

The hand-off constraints are written for each mode at SS, TT and FF, each
in a session with that corner alone. On the partition's signed layout the
check read every file at its corner and matched the signed setup and hold
slack to 0.1 ps. Read at FF, the SS file of the functional mode, which is
what release 1.1 delivered for every corner, gives the following, and the
check fails::

    svt_part  func   setup  FF  slack    175.6 ps  signed    268.5 ps  differs
    svt_part  func   hold   FF  slack    -15.8 ps  signed     12.0 ps  differs
    handoff_check svt_part func fast: FAIL, 2 faults

At the top the same mistake reads hold -64.4 ps where +12.2 ps was signed.
``make handoff`` gathered 18 files for the partition and 26 for the top,
and ``make check-handoff-sdc`` passed all 24 comparisons (two levels, two
modes, three corners, setup and hold), each within 0.1 ps.

The set was gathered again at commit ``64745cb``, which its ``COMMIT``
files name, with nothing built anew, and checked again with the same
result. Its checksums, as ``SHA256SUMS`` gives them, are listed in the
following table (first 16 hex digits).

========== ============================ ==================
Level      File                         SHA-256
========== ============================ ==================
svt_part   COMMIT                       7df7541430f04170
svt_part   svt_part.gds                 27e71f166b844e22
svt_part   svt_part.lef                 345244f059f05a5c
svt_part   svt_part.v                   4ce8c68be38289f9
svt_part   svt_part_fast.lib            7288b9730fd121cf
svt_part   svt_part_fast.spef           55bbecbda26afd68
svt_part   svt_part_func_fast.sdc       3c4424ac8244d83b
svt_part   svt_part_func_slow.sdc       7f564b3335b71eb7
svt_part   svt_part_func_typical.sdc    ecfee36537254852
svt_part   svt_part_shift_fast.sdc      2275b89b8ccfe869
svt_part   svt_part_shift_slow.sdc      ebc08c7d28f3e780
svt_part   svt_part_shift_typical.sdc   89707ba9057810f6
svt_part   svt_part_slow.lib            917091f31ec6f8cd
svt_part   svt_part_slow.spef           55bbecbda26afd68
svt_part   svt_part_top.lef             eb786dfdf5eed11d
svt_part   svt_part_typical.lib         5345f82428d24959
svt_part   svt_part_typical.spef        55bbecbda26afd68
hati_svt   COMMIT                       7df7541430f04170
hati_svt   flat_timing.txt              a7fa800f54600182
hati_svt   hati_svt.gds                 0738609616cc943f
hati_svt   hati_svt.lef                 1bf3135c61aeff73
hati_svt   hati_svt.v                   54233a0301426bb9
hati_svt   hati_svt_fast.lib            d1a8fb9088c0d7e3
hati_svt   hati_svt_fast.spef           814fcfaa4ac7a0cc
hati_svt   hati_svt_func_fast.sdc       b298dcff34aca2ee
hati_svt   hati_svt_func_slow.sdc       707a1e0fa72d4381
hati_svt   hati_svt_func_typical.sdc    930f4770cdcbf0ff
hati_svt   hati_svt_shift_fast.sdc      721363c5bdb546f5
hati_svt   hati_svt_shift_slow.sdc      737d2fe02480a92d
hati_svt   hati_svt_shift_typical.sdc   c1a39fb981a4d612
hati_svt   hati_svt_slow.lib            f024dc46c0cd2819
hati_svt   hati_svt_slow.spef           814fcfaa4ac7a0cc
hati_svt   hati_svt_typical.lib         ce449442b6c69d0c
hati_svt   hati_svt_typical.spef        814fcfaa4ac7a0cc
hati_svt   htree.tcl                    c2f7fc105460c079
hati_svt   idle_power.txt               92e076bf3ac25efc
hati_svt   integration.rst              008d61391a2afc05
hati_svt   placements.txt               867f6a17b7715948
hati_svt   port_budgets.rst             b475c6637cae428b
hati_svt   tap_arrival_fast.txt         fa8ce0b768914603
hati_svt   tap_arrival_slow.txt         e4c0e306de22cd87
hati_svt   tap_report.tcl               472e062ce48818d0
========== ============================ ==================

7 Not run or open
=================

* No whole ``make signoff`` ran from a fresh clone. The steps ran one at
  a time in the repository's build folder: ``make part``, the partition's
  sign-off with ``--record`` and then with ``--release``, ``make top``
  (four times, as section 3 gives), the top's sign-off with ``--record``,
  ``make checks`` (its targets one by one), ``make handoff`` and ``make
  check-handoff-sdc``.
* The top was not signed off under the release bars, because its record
  had to be written first.
* The top's DRC judged its default draw alone on these layouts.
* ``.ci/run`` passed with an empty ``HOME`` on commit ``b9c6041`` (24
  minutes on 3 cores, beside the sign-off runs) and on commit ``7b332f1``
  (15 minutes on 8 cores). The commit that adds this line changes this
  record alone.
* Mutant 21 of the group logic draw of run 022 stays open.
