.. ============================================================================
.. design_review.rst  Faults found in the plan and their cover
.. ============================================================================

==========================
Hati-SVT design review
==========================

1 Findings
==========

The plan was read against the requirements by engineers who had no part in
it. Each worked concrete cases through it step by step and recomputed its
budgets. The faults that they could show are listed in the following table,
with the fix now in the specification and the test or run that covers each.
No requirement was eased.

==== ====================================================== ======== ================================================= ================================================
Item Failing case                                           Severity Fix                                               Covered by
==== ====================================================== ======== ================================================= ================================================
R1   With ``p = g mod 8``, group 248 and the next symbol's  high     Rotated deal ``p = (g + g div 8) mod 8``, local    workload run of two back-to-back symbols, the
     group 0 reach partition 0 back to back. The second              group ``g div 8``, group restored at the egress.   latency figure taken over every group
     group waits for the first's write-back and its                  A partition's groups are then at least seven
     latency reaches 76 to 81 cycles.                                groups apart.
R2   A group left open by a missing last tone merges with   high     Pair fixed by the first tone naming a valid        ``group_rules`` run: missing last tone, station
     the next, stations changing inside a group mix two              station, other-station tones left out and          change, equal slots, another local group,
     gradients, and equal slots write one word twice.                counted, slot b cleared when equal to slot a,      enable cleared mid-group
                                                                     another local group aborts, a cleared enable
                                                                     aborts.
R3   With ``h_dl[0] = 0``, the start vector (1, 0, 0, 0)    high     Start from ``v = h_dl`` for an invalid entry,      ``numerics`` run: a receive chain at zero and a
     gives ``u = 0`` and the vector stays zero for ever.             block shifts before every narrowing, and a         zero calibration coefficient, checked bit for bit
                                                                     floor rule (S2).                                   against the model
R4   A flush of an open group's station is undone by the    high     A flushed slot is marked, writes nothing and       ``flush`` run: flush in mid-group, no vector, then
     group's write-back, which sets the entry valid again.           sends no vector.                                   a restart from zero
R5   With each reset synchronized in its own domain and the high     Both pins synchronized by ``clk``, the divider     ``reset_core``, ``reset_axi`` and ``reset_both``
     divider stopped in a joint reset, the AXI synchronizer          held only while both are asserted (S3, S4).        runs, and the four-state reset simulation
     has no clock, and AXI registers never see an edge in
     reset.
R6   Eight top chains hold 3,200 flip-flops against about   high     18 chains a partition and 12 at the top, 156 in    chain-length check in CI and the scan shift
     3,500 to 4,000, and 16 partition chains hold 6,400              all, at most 400 flip-flops each with 15%          simulation through every chain
     against about 5,700.                                            headroom at the first synthesis.
R7   The latency table left out the second station's SRAM   medium   Reads issued once the group's pair is fixed, and  ``group_latency_cycles`` against 72 in the
     read and the second vector on the one output port.              the second vector counted (69 cycles).            workload run
R8   A 125 x 110 um partition is at 53% before the tree,    medium   First estimate 130 x 115 um and a die of about    floorplan check of the final partition
     hold and repeater cells, and near 57% after them.               560 x 285 um, derived again from synthesis.       utilization
R9   With ``p_s`` on the shared multipliers a tone needs 18 medium   The MAC has its own squarers for ``p_s``.          synthesis cell report per unit and the latency
     products and 5 cycles, and the latency reaches 83.                                                                 figure
R10  Counted from the clock pin, the 400 ps precoder output medium   Port budgets count from the mean clock arrival     sign-off timing of ``dec_*`` and ``pre_*`` at SS
     delay fails at SS with about 500 ps of insertion.               at the registers, and the port registers are       and FF, and the flat timing run
                                                                     clocked at the mean insertion.
==== ====================================================== ======== ================================================= ================================================

2 Second reading
================

A second reading of the plan worked six more cases. Each held for the plan and
is fixed in the specification, as the following table gives.

==== ====================================================== ======== ================================================= ================================================
Item Failing case                                           Severity Fix                                               Covered by
==== ====================================================== ======== ================================================= ================================================
S1   For ``h = (1, j, 0, 0)`` and ``c = 1``, the power step high     ``h_dl[k] = conj(c[k] h[k])`` for the power step   ``numerics`` run and the model, which follows the
     gives ``v = (1, j, 0, 0)/sqrt(2)``, so the station              and the start vector. The precoder applies         specification
     receives ``1 + j j = 0``. The downlink needs the                ``v`` without conjugation.
     conjugate.
S2   With ``mu = 1/16`` and a new station, the first group  high     On a floor hit the entry is written with ``h``     ``numerics`` run with a small MU, checked against
     gives a tiny ``h``, the step falls below the floor,             and ``v = D16 >> 1`` and set valid, with no        the model
     the entry stays invalid, and the next group starts              vector sent, so the estimate keeps growing.
     from ``h = 0`` again, for ever.
S3   An asynchronous reset assertion reaches synchronous    high     Each pin is sampled as data through its            ``reset_axi`` run in mid-traffic and the
     resets as data inside their setup window, so an AXI             synchronizer on assertion too.                     crossing check of the sign-off
     reset can give the running core mixed enable and MU
     values.
S4   The divider is held from the first synchronizer stage, high     Five stages a synchronizer. The divider is held    ``reset_both`` run at each phase of ``axi_clk``
     which can be metastable, so ``axi_clk`` can carry a             from the fifth stages and the domains released     with each pin first, and the sign-off's
     short pulse.                                                    two stages later.                                  crossing check of each synchronizer
S5   A cut-off group followed by the same group of the next high     The distributor sets a restart flag when a tone    ``group_rules`` run with a cut-off group
     packet is merged with it, with the old pair, and its            is not above the previous tone of the open         restarted at tone 0 with other stations
     new stations get no update.                                     group, and the flag aborts the open group.
S6   A calibration update during traffic lets one group use high     Staging register for antennas 0 to 2, committed    ``axi`` run with a calibration write between
     two old and two new coefficients, which can null the            with antenna 3 in one cycle.                       groups in traffic
     beam.
==== ====================================================== ======== ================================================= ================================================

3 Closure reading
=================

A reading of the signed-off work against the requirements, after run 011,
found the faults in the following table. None changed the RTL or the
layout.

==== ====================================================== ======== ================================================= ================================================
Item Failing case                                           Severity Fix                                               Covered by
==== ====================================================== ======== ================================================= ================================================
C1   The outline of the RTL freeze stood in no limit, so a  medium   Die area of both levels held as a goal of the      ``goals`` check of runs 012 and 017
     later layout could grow the die unseen.                         limits (19,200 and 201,700 um2).
C2   Two own pending rows called the limits' cell counts a  low      Rows removed. The specification gives estimate    size section of the specification, run 012
     misstatement, although every count is an estimate.              against synthesis and the partition's cells by
                                                                     unit.
C3   The top's gate enables held open for ever after reset  high     Closing cycle of each of the 16 branch gates      ``make check-monitors``, its fault row, and
     (mutants 17 and 105) pass every run, because no port            specified, and checked by monitors bound into     mutants 17 and 105 applied by hand (run 015)
     sees a gate. The idle-power figure is then unguarded.           the RTL in three testbench runs.
C4   A change to the power normalizer's arm for inputs of   low      Normalizer input asserted at 2^14 or more where   ``make check-monitors``, ``make proof-mutant-8``,
     1 to 3 (mutant 8) passes every run. The partition               used. Equivalence proved on the refresh for       ``make formal-mutant-8`` (run 015)
     alone accepts longer groups, and 32 full-scale tones            power at delta or more, and that floor proved
     wrap its accumulator to 2.                                      from the distributor's 16-tone group bound.
C5   The cycle of the counter snapshot was left free, so a  medium   Snapshot on the clk edge of the AR handshake and  ``axi`` run, timed counter reads (run 015)
     snapshot one cycle late (mutant 102) passes.                    the update edge of each counter specified.
C6   The egress merge order was left free, so a grant that  high     Merge rule and round robin specified, with a      merge check in every run, competing phase of
     starves the south partition of a column (mutant 107)            bound of 2 partner and 14 vectors in all between  ``workload``, ``random`` and ``backpressure``
     passes, and the precoder has no bound on the wait.              the two vectors of one refresh.                   (run 015)
C7   A pair fixed after tones without stations and a flush  medium   Both cases added to the workload case. The        ``workload`` run, partition mutants 96 and 98
     during a refresh were never run, so a vector-valid or           partition's draw now runs all twelve runs, not    (run 015)
     pair-fixed register stuck high passes the partition's           the workload alone. A flush before the write-
     draw.                                                           back acts as against an open group.
C8   The specification placed the distributor and the       low      Floorplan section rewritten from the layout, with ``doc/strip.png``, ``doc/clock_tree.png``,
     egress at the ends of the strip, which the routed top           each unit's extent along the strip.               ``scripts/strip_units.py``
     does not show. No picture showed the strip or tree.
C9   The README gave 10 um as the channel limit. The        low      Specification's 12 um and the planned 10 um as    README table
     requirements allow 12 um.                                       separate rows.
C10  The top's DRC judged 416 of 2,079 windows in one draw. medium   Four more draws on the merged GDS, 1,147 windows  runs 014, 017 and 018
C11  A second mutant draw caught 25 of 30, under the bar of high     Tests for its survivors, and a flush and a pair   ``--seed 2`` mutant checks of both levels
     26.                                                             decision of one cycle ordered.                    (run 015)
C12  The hand-off constraints sourced the sign-off's helper high     Stand-alone SDC with the budgets as numbers. The  ``make check-handoff-sdc``, which still fails
     and named the build machine.                                    delivered SPEF still differs from the sign-off's  (pending row ``handoff_sdc``)
                                                                     extraction.
==== ====================================================== ======== ================================================= ================================================

4 Hand-off reading
==================

A reading of the hand-off set against what chip integration receives, after
run 015, found the faults in the following table. None changed the RTL or
the layout.

==== ====================================================== ======== ================================================= ================================================
Item Failing case                                           Severity Fix                                               Covered by
==== ====================================================== ======== ================================================= ================================================
H1   The delivered SPEF came from the views stage, whose    high     The hand-off set takes the SPEF of each corner    ``make check-handoff-sdc`` (run 016), which
     extraction differs from the sign-off's. With it the             from the sign-off run of its level, and the       fails with the views stage's SPEF
     partition's functional setup at SS reads 16.9 ps                hand-off constraints are timed on it.
     where 30.7 ps was signed.
H2   With the kit's clock gate arcs, a fresh timing         medium   The hand-off constraints and their check read     ``make check-handoff-sdc`` (run 016), shift
     session passes no clock edge through a gate whose               the sequential libraries from copies without the  hold of the top 32.7 ps as signed, 41.3 ps
     ``SE`` is held high, so in shift mode the registers             condition on the delay arcs, and the integration  with the kit's copies
     behind the gates are untimed and the mean arrival of            notes say so. The flat timing check reads the
     the top's shift constraints was taken without them.             same copies, with unchanged figures.
H3   The layout's own timing reads the kit's clock gate     low      None in this release. The sign-off times those    sign-off of the top, shift hold 32.7 ps at SS
     arcs, so its shift-mode hold repair never saw the               registers and passes; the flow could read the
     registers behind a gate.                                        same copies in the next release.
H4   The hand-off set lacked the partition abstract that    low      Both abstracts are delivered, with the reason     ``make handoff``, integration notes, section 1
     the top is laid out with, the commit that built it              for the top's copy, and each level's folder
     and the flat boundary figures.                                  holds its commit, checksums and the flat table.
==== ====================================================== ======== ================================================= ================================================

5 Release reading
=================

A reading of release 1.0 against its own list of open items found the
weaknesses L1 to L8 in the following table, none of which changed the RTL
or the layout. The fix of each of L1 to L4 is a test, a proof or a check
that was first seen to fail on a damaged input, that of L5 and L6 is a run,
and L7 and L8 changed the hand-off set and the notes. Tests of later
releases at the block's ports, and a reading of their constraints and
checks against the requirements, found L9 to L14. The fixes of L9 to L11
changed the RTL, and each has a test that fails on the RTL before it.

==== ====================================================== ======== ================================================= ================================================
Item Failing case                                           Severity Fix                                               Covered by
==== ====================================================== ======== ================================================= ================================================
L1   Partition mutant 23 (bit 1 of a stored vector field)   low      Refresh proved equal from reset with bits 0 to 2  ``make proof-mutant-part-23``, whose control on
     had no proof. The memory-model proof of run 015 gave            of each stored field held low, for the four       bit 93 is refuted, and ``make
     no answer on its control, so it could not be shown              fields the mutant can reach. The forward cone of  check-stored-bits`` (run 019)
     to fail.                                                        those bits through the partition, with the SRAM
                                                                     models, reaches no output.
L2   The strip stage's tone path between the distributor    medium   Property proof on the whole top with the strip    ``make formal-mutant-8`` (run 019)
     and the partitions' tone queues was argued from the             stages, clock gates and distributor: no tone is
     RTL, so the floor under the proof of mutant 8 rested            lost, invented or duplicated, and data and
     on a reading.                                                   calibration arrive unchanged.
L3   The egress merge's total bound of 14 was never seen    medium   The random case ends with single-tone groups to   ``make check-merge-bound``, ``random`` run
     to fail, and no run came nearer than 3.                         every partition with the port slow (worst 7). A   (run 019)
                                                                     round robin that keeps its pointer on column 3
                                                                     fails it with 18.
L4   The sign-off's rtl check compares 416 of the           medium   Own proof of the delivered routed partition       ``make check-equivalence-final`` (run 019),
     partition's 21,217 points on random cycles only.                netlist against the RTL, with the SRAMs compared  functional mode only
                                                                     at their pins.
L5   Release 1.0 was signed off at ``13d5e1e`` (run 017),   medium   The release's ``make signoff`` with the release   run 020, commit ``2656ba7``
     before run 019 changed the ``random`` case, so no               bars repeated from a fresh clone of the final
     whole sign-off judged the testbench as committed.               commit, with CI on the same commit.
L6   The union of the top's DRC draws of runs 017 to 019    low      Seeds 2 to 5 drawn again on the same GDS, and     ``runs/020_drc_windows.txt`` (run 020)
     was not counted, since the list of run 018 was lost.            the windows of all thirteen draws counted:
                                                                     1,751 of 2,079, no violation.
L7   The hand-off set held the tap-arrival report but not   low      ``make handoff`` adds the H-tree and tap report   run 021; the gather was
     the H-tree script, and the port budgets, flat timing            scripts, the specification's budget section and   seen to fail on a log without figures
     and idle-power figures only in the notes, although              the figures that the flat timing and idle-power
     the requirements' hand-off list names all of them.              checks printed, and fails on a log without them.
L8   The integration notes' tables named runs 011, 016      low      The tables name the release run, whose figures    integration notes, sections 2 to 5
     and 017 and not the release run.                                are the same.
L9   ``svt_part`` alone accepted a group of more than 16    medium   Specification section 3.1: a 17th tone restarts   ``make check-part-bench`` (run 022), which
     tones, and 32 full-scale tones wrapped its power                the open group as the restart flag does. New      passes on the 1.1 RTL and fails on the 1.0
     accumulator. Only the top's distributor bounded a               unit ``part_group_bound``, added to the signed    RTL; the group mutant draw and its proofs
     group (integration notes of release 1.0, section                1.0 layout by an ECO (release 1.1).               (run 022); release run 023
     6.4). The partition testbench fails on the 1.0 RTL
     with 6 aborts where 22 are due and 73 of 149
     vectors wrong.
L10  Counters, FLUSH and unlisted addresses read 0x2        medium   Only STATUS takes its reset word in the read      ``reset_core`` run: 12 reads during a core reset
     instead of zero during a core reset.                            copy; every other core-domain address reads zero  (fails on the 1.1 RTL), run 024
                                                                     (``svt_axi_regs``).
L11  A flush of slot b's station that reached a partition   medium   Both slots sample their entry-valid bits in the   ``flush`` run: flushes at the pair decision and
     in the cycle of the pair decision zeroed b's estimate           cycle of the pair decision (``part_store``).      one edge either side, four ways of fixing the
     in a's update and also marked slot b.                                                                             pair (fails on the 1.1 RTL), run 024
L12  The hand-off constraints held at SS alone, so an FF    medium   One file a mode and corner, and a check that      ``make check-handoff-sdc`` (run 024), seen to
     hold run on them moved every -min budget by about               compares setup and hold at SS, TT and FF.         fail on the SS file at FF
     190 ps.
L13  The Makefile read release 1.0's RTL from the           medium   The partition is laid out from ``rtl/``, and CI   ``make ci``, run 024
     repository's history, and CI synthesized and                    places and proves that RTL.
     proved that RTL, not the delivered one.
L14  Idle power was read at TT, not at the corner of the    medium   Both windows read at SS, 0.63 V and 100 C, with   ``make check-idle-power`` (run 024), seen to
     targets.                                                        the leakage share reported.                       stop on the TT libraries
==== ====================================================== ======== ================================================= ================================================

6 Checked and sound
===================

The readings found these parts of the plan sound: the word widths (168-bit
ingress, 112-bit egress, 128 + 64 and 120 + 8 SRAM words), the symbol time of
about 12,000 cycles against 13,600, the credit loop within a group, pin counts
per edge against the tracks, macro fit with pin access, strip hops within one
cycle at SS, insertion of about 450 to 525 ps against 600, idle power near 5
to 8% of the workload, and hold buffers near 1% of area at the partition
ports.
