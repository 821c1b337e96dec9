.. ============================================================================
.. release_notes.rst  Release notes of Hati-SVT
.. ============================================================================

=========================
Hati-SVT release notes
=========================

1 Release 1.2
=============

Release 1.2 mends two faults of the RTL and three of the flow, and lays
both levels out again from the mended RTL. The following table lists the
changes.

=============================== ====================================================
Item                            Change
=============================== ====================================================
Core-domain reads in a reset    counters, FLUSH and unlisted addresses read zero
                                during a core reset, and STATUS alone reads 0x2
                                (``svt_axi_regs``)
Flush at the pair decision      both slots sample their entry-valid bits in the
                                cycle of the pair decision, so a flush of slot
                                b's station in that cycle leaves its estimate in
                                slot a's error and marks slot b (``part_store``)
Hand-off constraints            one file a mode and corner, with the budgets from
                                the clock arrival at that corner, and a check that
                                compares setup and hold at SS, TT and FF
Build                           the partition is laid out from ``rtl/``, and no
                                step reads the repository's history
Idle power                      measured at SS, 0.63 V and 100 C, with the
                                leakage share of each window
Testbench                       ``reset_core`` reads every core-domain address in
                                a core reset, and ``flush`` meets the pair decision
Layout                          both levels laid out anew, with the top's last ECO
                                stages keeping near-critical nets out of the shift
                                hold repair and repairing the slew of the test nets
=============================== ====================================================

The ECO of release 1.1 is no longer part of the build. Its scripts
(``flow/eco.mk``, ``flow/svt_part/eco.tcl`` and its hooks) stay in the
repository and run at commit ``b74a27e``. The interface and the
specification also state cases that were open before, without a change of
behaviour.

Run 024 laid out both levels; its record gives the layout fixes. Run 025
ran ``make signoff SIGNOFF_ARGS=--release`` once, in a fresh clone of
commit ``b170d1a`` with an empty build folder. Its netlists, abstracts
and timing views equal run 024's byte for byte. Both levels gave SIGNOFF PASS under the release bars (30 checks
for the partition, 31 for the top), every own check that it runs passed,
and the hand-off set was gathered and checked at SS, TT and FF. The
partition has setup +35.2 ps at SS, hold +12.0 ps and 18.93 mW on the
workload; the top has setup +48.9 ps, hold +12.2 ps, 1.21% of IR drop and
157.35 mW. Idle standard-cell power, now read at SS, 0.63 V and 100 C, is
14.33% of the workload's, against the limit of 15%, where release 1.1 read
3.10% at TT. The record of run 025 gives the verdict lines and the
checksums of the hand-off set.

After the release, the testbench's ``reset_core`` run gained three core
resets that each take a vector at the precoder port at one edge around the
reset's arrival, followed by reads of every counter, and the sign-off's
fault list a copy of the RTL whose egress keeps its ``vector_sent``
register through a core reset, which that run fails. No RTL, constraint or
flow file changed. Run 026 ran ``make signoff SIGNOFF_ARGS=--release`` in
a fresh clone of commit ``8d1641e``: both levels gave SIGNOFF PASS with
the layouts and figures of run 025, and every own check passed. The same
fault on nine other event registers of the top still passes every run;
the README lists them.

2 Release 1.1
=============

Release 1.1 bounds each group of the partition at 16 tones in the partition
itself (Hati-SVT specification, section 3.1). A tone that would be the 17th
of the open group aborts it and opens a new group, as the restart flag does.
Before, only the top's distributor bounded a group, and ``svt_part`` used
alone accepted longer groups whose power could wrap. Behind the distributor
the bound never acts, so the top behaves as in release 1.0.

The change was made as a late functional ECO on the signed partition of
release 1.0. One new unit (``part_group_bound``, 33 cells with five
flip-flops) and 16 inverters were added beside the group logic of the
routed layout. No cell of release 1.0 moved, was removed or changed size,
75 nets were routed again, and the die, pins and pin order are unchanged.
The top keeps its own layout of release 1.0 byte for byte and takes the
partition's new GDS and views. The following table lists what changed
against release 1.0.

=============================== ====================================================
Item                            Change
=============================== ====================================================
Specification, interface        section 3.1 rule 2 and its reason, section 12
Model                           group tone count
RTL                             ``part_group_bound``, instantiated in ``part_group``
Testbench                       partition testbench with case ``part_bound``
Partition layout                ECO stage ``10_eco`` on the 1.0 database
Partition views                 GDS, abstracts, timing models, netlist, SPEF and SDC
                                written again from the ECO layout
Top                             GDS merged with the new partition, views and tap
                                reports written with the new partition views
=============================== ====================================================

The ECO's figures from the sign-off's frozen check are 49 cells added and
none removed, resized or moved, with 75 nets routed again. The partition's
setup (+30.7 ps), hold (+9.7 ps) and IR drop (0.11%) are those of release
1.0, and its power on the workload rose from 19.14 to 19.15 mW. Run 022
records the ECO and its checks.

Run 023 ran ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit ``199f4b5`` with an empty build folder, in 3 hours 26 minutes on 8
cores. Both levels gave SIGNOFF PASS under the release bars (31 checks
each), the rebuilt layouts of release 1.0 matched their signed checksums,
and every own check passed. Its ``make handoff`` failed on a Makefile rule
that was read before the folder it names was set. After the fix (commit
``710b1a1``) the hand-off set was gathered and checked in the same build
folder. A whole ``make signoff`` from a fresh clone of the fixed commit was
not run for release 1.1. The record of run 023 names the delivered files that differ
from release 1.0 and gives their checksums.

3 Release 1.0
=============

Release 1.0 is the hardened block ``hati_svt`` in ASAP7 at 1.0 GHz, built
from commit ``213329a``. It contains eight hardened partitions
(``svt_part``) with three SRAMs each around the strip of top logic, and
meets every limit of the specification at both levels. The following table
lists what the release holds.

=============================== ====================================================
Item                            Where
=============================== ====================================================
RTL, frozen                     ``rtl/``, with the reference model in ``model/``
Testbench and own checks        ``tb/``, ``tests/``, ``formal/``, ``scripts/``
Constraints of both levels      ``constraints/``
Layout flow of both levels      ``flow/``, with the tool settings in ``tools/``
Sign-off configurations         ``signoff/``
Hand-off set of each level      ``make handoff``, in ``build/handoff``: GDS, LEF,
                                Liberty, netlist, SPEF and SDC, with the H-tree
                                scripts, tap report, port budgets and the flat
                                timing and idle-power figures
Specification and notes         ``doc/``
Run records                     ``runs/``
=============================== ====================================================

3.1 Sign-off
------------

Run 021 signed the release off. ``make signoff SIGNOFF_ARGS=--release``
ran in a fresh clone of the release commit with an empty build folder. It
built both levels from RTL to GDS, ran the sign-off of each level with the
release bars, ran the project's own checks, gathered the hand-off set and
proved that the delivered constraints time as signed. It took 3 hours 45
minutes on 8 cores, and gave SIGNOFF PASS for the partition (30 checks) and
the top (31 checks), with every own check passing and nothing open. The
record of run 021 gives the verdict lines, the notes that the sign-off
printed and the checksums of the delivered files. Runs 017 and 020 had
signed off earlier commits with the same layouts and figures. Run 019 then
changed the testbench's ``random`` case, and run 021 follows the addition
of the H-tree scripts, the port budgets and the check figures to the
hand-off set.

4 Limitations
=============

The integration notes (Hati-SVT integration notes, section 6) give the
known limitations: a group that straddles a resource-unit edge updates only
its first station pair, the SRAM views are estimates, and the DRC is judged
on sampled windows. On the layouts of release 1.2 the top's DRC was judged
on its default draw of 416 of 2,079 windows, and the partition's on
148 of its 210 windows over sixteen draws (run 024). The
README lists the other limitations.

5 Next release
==============

The following items could be taken up next:

* real SRAM views at every corner in place of the typical ``fakeram``
  views, and their power for the IR-drop analysis
* the DRC deck on every window of the merged top
* the layout flow reading the clock gate libraries that the hand-off check
  reads, so that its shift-mode hold repair sees the gated registers
* the partition's timing models characterized on the sign-off's
  extraction, which would remove the setup pessimism of the views stage
* an equivalence proof of the routed netlists in shift mode, and of the
  top's netlist as a whole
* the strip tone link proved with the partitions' hookup and the reset
  edges, beyond the zero-delay model of run 019
* tests that put each of the other event pulses (tones, drops, groups,
  conflicts, aborts, floors) on the edges around a core reset's arrival,
  as ``reset_core`` does for vectors
