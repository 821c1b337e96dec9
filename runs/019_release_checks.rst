.. ============================================================================
.. 019_release_checks.rst  Proofs, merge bound and DRC draws after release 1.0
.. ============================================================================

==================================================
Run 019: proofs, merge bound and DRC draws
==================================================

1 Run
=====

The build machine was replaced again. Both levels were rebuilt with
``make part top THREADS=8 CPUS=0-7`` on 24 December from 08:45 UTC, and the
rebuilt layouts equal those of release 1.0: the partition's ``9_fill.def``
and the top's ``13_eco_shift.def`` have the SHA-256 of runs 016 and 017
(``64fb9d9b...``, ``0ca3203f...``). The RTL and the layouts are unchanged
since the release. This run answers four open items of the release notes'
list (design review, section 5) with proofs and tests, and draws the top's
DRC eight more times.

2 Proofs and checks
===================

Every target below ran on this build, on 3 cores, from commit ``9c27bf6``
with the records below it. Each was also run once on a damaged input, and
failed there as it must.

=========================== ====== ============================================ ==========================================
Target                      Time   Result                                       Damaged input and result
=========================== ====== ============================================ ==========================================
check-merge-bound           3 s    RTL passes the random case, worst 7 of 14;   a sticky round robin passes the bound:
                                   the broken round robin fails at 18           check FAIL
check-stored-bits           4 s    bits 0 to 2 of every stored field reach no   refresh reading ``v_rdata[30k+1 +: 12]``:
                                   output with either SRAM model; bit 93        FAIL, the bits reach an output
                                   reaches 117 output bits
proof-mutant-part-23        78 s   four fields EQUIVALENT from reset; control   the control (bit 93) is the damaged input:
                                   on bit 93 NOT-EQUIVALENT                     refuted as required
proof-mutant-8              19 s   EQUIVALENT
proof-mutant-part-16        8 s    EQUIVALENT
check-monitors              3 s    PASS, latest gate closing 3 cycles, smallest
                                   normalizer input 16,400
check-equivalence-final     24 s   routed partition netlist EQUIVALENT to the   AND2x2 ``_6424_`` turned OR2x2:
                                   RTL in functional mode                       NOT-EQUIVALENT (58 s)
formal-mutant-8             173 s  four property proofs PASS, the strip tone
                                   link by induction at depth 48 (138 s)
=========================== ====== ============================================ ==========================================

Mutant 23 holds bit 1 of a stored vector field at 0. The proof has three
steps. The mutated refresh equals the frozen one on every output but the
store's write data, from reset and for any inputs, with bits 0 to 2 of each
stored field held low on both sides, on each of the four fields that the
mutant can reach. In the frozen partition the forward cone of those bits
reaches only the SRAM's own lanes and its read register, with the project's
SRAM models and with the kit's, which are both lane-independent, so no
output and no other state depends on them. The patch changes only
``part_refresh.sv``, which the proof script checks. The partition's outputs
are therefore equal.

The strip tone link proof runs on the whole top with the strip stages, the
clock gates (latch-low and AND model), the enable registers and the
distributor, with the partitions, egress, registers and calibration table
cut. It proves that a tone reaches a partition's tone queue exactly once,
with its data and calibration unchanged, and that the distributor's gated
clock runs whenever a tone is on the bus. Its only assumption is the reset
held for the first 8 edges, with scan tied low. Five damaged copies each
failed it when it was written (the enable held low, the next-tone flag
removed, the north row alone loaded, calibration taken from the wrong bit
and the distributor's activity terms removed). These were not run again
here. The proof uses a zero-delay model and a behavioural gate model, and
does not check the edges that sample the reset.

3 Merge bound
=============

The random case now ends with four floods of 96 single-tone groups, dealt
to all eight partitions in turn. Each flood starts with the precoder port
held low for 400 cycles and then ready about one cycle in ten, so every
column stays full and the round robin alone sets the vectors between the
two vectors of a refresh. The earlier events of the case are unchanged. The
fault patch ``tests/faults/egress_pointer_column3.patch`` updates the round
robin's pointer through a loop over columns 0 to 2, so the pointer stays
where it was when column 3 is taken and column 3 keeps the port while it
has vectors. Its run fails with::

    BENCH FAIL random cycle 21011: merge: 18 vectors between the two vectors of a refresh of partition 6 (line 711), limit 14

The sign-off's function checks were run again on both levels with the new
case, each in its own output folder on 3 cores::

    signoff run signoff/hati_svt.toml --only lock,design,bench,coverage,mutants,gatesim -j 3 --out build/signoff/function_top

Both passed, with the scores of the release. The top's draw keeps mutants 8,
17 and 105, and the partition's 16 and 23, which the proofs and checks of
section 2 answer.

========== ============ ============ ===================== ===================
Level      Bench        Gate-level   Lines / branches      Mutants, all / ctrl
========== ============ ============ ===================== ===================
svt_part   15 of 15     24 of 24     100.0% / 100.0%       28/30, 20/20
hati_svt   15 of 15     24 of 24     99.8% / 99.5%         28/30, 19/20
========== ============ ============ ===================== ===================

The following table gives the worst total in each run of the top's bench
(simulated by the sign-off) before and after the change.

================ ======= =======
Run              Before  After
================ ======= =======
random           1       7
backpressure     3       3
workload         1       1
every other run  0       0
================ ======= =======

The figure before the change for random comes from the simulator on the
case of commit ``55b23c3``. The figures for the other runs are this run's.

4 DRC draws
===========

Eight draws of the top's drc check ran on the rebuilt GDS, four at a time
on 3 cores each, with seeds 6 to 13::

    signoff run signoff/hati_svt.toml --only drc --seed N -j 3 --out build/signoff/drc_seedN

Every draw passed with no marker outside the stock classes, as the
following table gives.

=========== ======== ================ ============== ============ ==========
Draw        Windows  Shared with the  Stock markers  Violations   Time
                     other draws
=========== ======== ================ ============== ============ ==========
seed 6      416      328              313,553        0            5,697 s
seed 7      416      315              318,185        0            5,872 s
seed 8      416      330              313,289        0            5,706 s
seed 9      416      319              316,822        0            5,776 s
seed 10     416      336              316,828        0            6,034 s
seed 11     416      326              317,056        0            6,059 s
seed 12     416      319              319,707        0            6,183 s
seed 13     416      324              318,183        0            6,135 s
union       1,479    of 2,079 (71.1%)                0
=========== ======== ================ ============== ============ ==========

The other 600 windows were not judged by these draws.

The window list of run 018 was lost with the old machine, so the union of
these eight draws cannot be joined with the 1,147 windows of the default
draw and seeds 2 to 5. ``runs/019_drc_windows.txt`` lists the windows of
this run, written by ``scripts/drc_windows.py --list``. A window is placed
by the extent of its device layer, and a window over an SRAM holds few
device shapes, so two windows of one draw can share a centre. The distinct
counts can therefore undercount by one or two windows a draw.

5 Notes
=======

The new fault run shows the total bound able to fail, but no run has brought
the intact RTL past 7 of its limit of 14. The equivalence of the routed
netlist covers functional mode only, with scan held off. The layout, the
hand-off set and the sign-off of release 1.0 are unchanged, so no whole
sign-off run was made. CI (``.ci/run``) was not run on this commit.
