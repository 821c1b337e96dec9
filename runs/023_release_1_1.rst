.. ============================================================================
.. 023_release_1_1.rst  Release 1.1 built and signed off from a fresh clone
.. ============================================================================

==============================================
Run 023: release 1.1 from a fresh clone
==============================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--release THREADS=8 CPUS=0-7`` ran once, in a
fresh clone of commit ``199f4b5`` beside the repository's own folder, with
an empty build folder. It ran from 06:34:43 to 10:01:11 UTC on 25 December,
3 hours 26 minutes, and ``make`` exited 2. CI and the checks of run 022 ran
beside it on the other cores.

The run built the partition of release 1.0 from the RTL of commit
``213329a`` and found its ``9_fill.def`` equal to the signed one
(``64fb9d9b...``). It then built the ECO of release 1.1, whose ``10_eco.def``
and timing views equal those of run 022 (``d11a3435...``), and the top,
whose ``13_eco_shift.def`` equals the signed one of release 1.0
(``0ca3203f...``). Both sign-off runs passed. Every own check passed,
``make check-part-bench`` and ``make check-eco-abstract`` among them.

``make handoff`` then stopped::

    make[1]: *** No rule to make target 'build/svt_part_1.1/views/svt_part_func.sdc', needed by 'handoff'.  Stop.

The rule for the partition's hand-off constraints stood in the Makefile
ahead of ``flow/eco.mk``, which set the folder that it names, so the rule
was made for another file. ``make check-handoff-sdc`` then failed for want
of the set, and ``make signoff`` failed at its end as it must. Commit
``710b1a1`` sets the folder at the head of the Makefile. The clone was
brought to that commit, and last to commit ``d8a6710``, which holds the
documents of release 1.1, and ``make handoff`` and ``make
check-handoff-sdc`` ran in the same build folder each time. Only
the hand-off constraints stage ran again, since no other stage's inputs
changed, and both targets passed. A whole ``make signoff`` from a fresh
clone of the fixed commit has not been run.

2 Result
========

Both levels passed under the release bars, with nothing open. The verdict
lines of the two sign-off runs::

    PASS  frozen       7 of 7 items passed, 126 s
    PASS  faults       8 of 8 items passed, 23 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS svt_part: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  drc          3 of 3 items passed, 4616 s
    PASS  routing      6 of 6 items passed, 9479 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       4 of 4 items passed, 11 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hati_svt: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports give version 1.6d of the sign-off command and ``release``
true. The partition's figures are those of run 022. The top's equal those
of run 021 but for its power, 159.29 mW against 159.27 mW, whose partition
share comes from the partition's own run. The following table gives the
main figures.

============================== ============== ============== ==============
Figure                         Limit          Run 021 (1.0)  Run 023 (1.1)
============================== ============== ============== ==============
Partition setup, SS            >= 0           +30.7 ps       +30.7 ps
Partition hold                 >= 0           +9.7 ps        +9.7 ps
Partition IR drop              1.0%           0.11%          0.11%
Partition power                none           19.14 mW       19.15 mW
Partition synthesis cells      54,000         37,018         36,886
Top setup, SS                  >= 0           +51.8 ps       +51.8 ps
Top hold                       >= 0           +10.0 ps       +10.0 ps
Top IR drop                    2.0%           1.22%          1.22%
Top power                      none           159.27 mW      159.29 mW
Symbol time (cycles)           13,600         12,014         12,014
Group latency (cycles)         72             65             65
Flat setup SS / hold FF        >= 0           +30.4 / +9.7   +30.4 / +9.7
Idle power, standard cells     15%            3.10%          3.10%
Longest scan chain             400            347            351
============================== ============== ============== ==============

The twelve testbench runs of the top passed in both sign-off runs with the
RTL of release 1.1, as the model's unchanged top cases predict. The top's
mutant draw caught 28 of 30 and 18 of 20 control mutants. Its survivors 9,
18 and 104 are the mutants 8, 17 and 105 of release 1.0 with the proofs and
monitors of runs 015 and 019. Survivor 108 is new: bit 2 of the group bound
unit's count inverted in its next value, in ``u_part7`` alone. The partition
testbench fails on it from vector 21 on, and ``make check-part-bench`` now
requires that failure (commit ``fa7adf6``). The flat timing check gave the
boundary slack of each placement that section 11 of the specification
gives. The functional setup at SS fell at four placements, by up to
39.4 ps, against release 1.0.

3 Hand-off set
==============

The set holds 14 files for the partition and 22 for the top, as in release
1.0. Against run 021, the following differ: the partition's GDS, abstract,
netlist, timing models, SPEF and hand-off constraints, and the top's GDS,
timing models (which carry the partition's area), flat timing and
idle-power figures, placement slacks, port budgets and integration notes.
The top's SPEF files differ from those of run 021 in their ``*DATE`` line
alone. The partition's ``svt_part_top.lef``, with which the top is laid
out, and the top's abstract, netlist, constraints, tap reports and scripts
are unchanged. The checksums of the set, as ``SHA256SUMS`` gives them, are
listed in the following table (first 16 hex digits).

========== ====================== ================== ========
Level      File                   SHA-256            Run 021
========== ====================== ================== ========
svt_part   COMMIT                 b04e781d502d466b   new
svt_part   svt_part.gds           7e870636802cbad4   new
svt_part   svt_part.lef           074b87d3b33d6fae   new
svt_part   svt_part.v             aef8407256f13ae8   new
svt_part   svt_part_fast.lib      7149b69e4c2ae7f7   new
svt_part   svt_part_fast.spef     14790aa81869f9e6   new
svt_part   svt_part_func.sdc      b7c441bb53c7bf41   new
svt_part   svt_part_shift.sdc     9e140af877746f36   new
svt_part   svt_part_slow.lib      fb38e47f1f3a6f30   new
svt_part   svt_part_slow.spef     14790aa81869f9e6   new
svt_part   svt_part_top.lef       74936ccaf66fb54c   same
svt_part   svt_part_typical.lib   aca4cfee3a28ab0e   new
svt_part   svt_part_typical.spef  14790aa81869f9e6   new
hati_svt   COMMIT                 b04e781d502d466b   new
hati_svt   flat_timing.txt        28c2a9e12a34ea81   new
hati_svt   hati_svt.gds           3d3e2a9d7c3f3a16   new
hati_svt   hati_svt.lef           24ea2623b1235626   same
hati_svt   hati_svt.v             b6018d91a9b4bf8f   same
hati_svt   hati_svt_fast.lib      d7af2f919a9fa83e   new
hati_svt   hati_svt_fast.spef     c423112cb1ee8c99   new
hati_svt   hati_svt_func.sdc      f5ff6614372cc690   same
hati_svt   hati_svt_shift.sdc     3d30cb8378289977   same
hati_svt   hati_svt_slow.lib      3bead1ec4d00af7c   new
hati_svt   hati_svt_slow.spef     c423112cb1ee8c99   new
hati_svt   hati_svt_typical.lib   0c0bfe09f840fd33   new
hati_svt   hati_svt_typical.spef  c423112cb1ee8c99   new
hati_svt   htree.tcl              c2f7fc105460c079   same
hati_svt   idle_power.txt         d1f7d5076f7e5c69   new
hati_svt   integration.rst        8b05261db92a3fee   new
hati_svt   placements.txt         53290a92ec75ed60   new
hati_svt   port_budgets.rst       0b5d262826f46e7b   new
hati_svt   tap_arrival_fast.txt   91eb1d825d5eb828   same
hati_svt   tap_arrival_slow.txt   a2d326c7d1a94dff   same
hati_svt   tap_report.tcl         472e062ce48818d0   same
========== ====================== ================== ========

4 CI
====

``.ci/run``, with ``HOME`` an empty folder and the cores pinned to 8 to 13,
passed on commit ``199f4b5`` in 19 minutes 48 seconds and on commit
``bc550ee`` in 19 minutes 1 second.

5 Open
======

* The whole ``make signoff`` is still to run from a fresh clone of a
  commit with the hand-off fix.
* The top's DRC judged its default draw of 416 windows on the merged GDS of
  release 1.1. The earlier draws of runs 019 to 021 judged the GDS of
  release 1.0, whose partition differs in the ECO's area, where the
  partition's own draws of run 022 judged every window.
* Mutant 21 of the group logic draw is open (run 022).
