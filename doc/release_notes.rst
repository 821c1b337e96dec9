.. ============================================================================
.. release_notes.rst  Release notes of Hati-SVT
.. ============================================================================

=========================
Hati-SVT release notes
=========================

1 Release 1.0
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

2 Sign-off
==========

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

3 Limitations
=============

The integration notes (Hati-SVT integration notes, section 6) give the
known limitations: a group that straddles a resource-unit edge updates only
its first station pair, the SRAM views are estimates, and the DRC of the
merged top was judged on 1,877 of its 2,079 windows by seventeen draws
(runs 019 to 021).

4 Next release
==============

The following items could be taken up next:

* real SRAM views at every corner in place of the typical ``fakeram``
  views, and their power for the IR-drop analysis
* the DRC deck on every window of the merged top
* the layout flow reading the clock gate libraries that the hand-off check
  reads, so that its shift-mode hold repair sees the gated registers
* the partition's timing models characterized on the sign-off's
  extraction, which would remove the setup pessimism of the views stage
* a bound on the group length inside the partition, which today relies on
  the distributor
* an equivalence proof of the routed netlists in shift mode, and of the
  top's netlist as a whole
* the strip tone link proved with the partitions' hookup and the reset
  edges, beyond the zero-delay model of run 019
