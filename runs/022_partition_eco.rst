.. ============================================================================
.. 022_partition_eco.rst  Group bound added to the partition by an ECO
.. ============================================================================

==================================================
Run 022: the partition's group bound, as an ECO
==================================================

1 Cause
=======

Release 1.0 listed that ``svt_part`` alone accepts a group of more than 16
tones, and that 32 full-scale tones wrap its 28-bit power accumulator. Only
the top's distributor bounded a group (integration notes of release 1.0,
section 6.4). Release 1.1 makes the bound the partition's own (Hati-SVT
specification, section 3.1): a tone that would be the 17th of the open group
restarts it, as the restart flag does. The change was made in the
specification and the model first, then tested, then made in the RTL and
added to the signed 1.0 layout by one ECO stage.

2 Test on release 1.0
=====================

The partition testbench (``tb/part/svt_part_tb.sv``, case ``part_bound``)
drives ``svt_part`` alone with 1,314 tones, among them groups of 17 tones,
runs of 32 full-scale tones and 17th tones that are left out or carry the
restart flag. ``make check-part-bench`` runs it on the RTL and on the RTL of
release 1.0, which it takes from commit ``213329a``. On the 1.0 RTL both
simulators fail, as the following lines of the log show::

    checkpoint 3 (stim event 433): aborts expected 6, seen 3
    checkpoint 4 (stim event 483): aborts expected 8, seen 4

At the end of the case the aborts read 6 where 22 are due, dropped reads 24
for 7, and 73 of the 149 vectors differ, the first being vector 37, closed
by the 17th tone of the first 17-tone run. A copy of the model without the
bound and with a wrapping power accumulator matched the 1.0 RTL exactly. On
the 1.1 RTL both simulators pass. A copy of the expected vectors with one
bit changed failed in both. The twelve top cases that the model writes are
unchanged byte for byte, and the twelve testbench runs of the top pass
unchanged in the sign-off run of section 5.

3 ECO stage
===========

The RTL adds one unit, ``part_group_bound``, in ``part_group``: a count of
the tones in the open group and a register that marks a full group. Its
restart output replaces the head tone's restart flag in the group logic.
``flow/svt_part/eco.tcl`` is one stage with its own checkpoint
(``build/svt_part_1.1/10_eco``). It reads the routed and filled 1.0
database, whose ``9_fill.def`` the Makefile first compares with the SHA-256
of run 021, and does the following.

* It takes the unit's 33 cells from a synthesis of the module alone, under
  the instance path ``u_group.u_bound``, with the flip-flops swapped to their
  scan twins.
* It joins each input port to its register in the layout (QN through a new
  inverter, since synthesis kept each register's polarity), ``pop`` to the
  credit register's gate ahead of the reset, and the reset to its nearest
  copy. The restart output, inverted, takes over the two loads of the head
  tone's restart flag.
* It stitches the five new flip-flops into the chain behind ``group_open``,
  with an inverter after them to keep the chain's polarity.
* It places the 49 new cells with every other cell locked, and routes the
  changed nets to detailed route in the layout tool's edit session. Fill
  and decap give way where needed and fill the gaps again.
* It extracts the layout and writes the stage's reports.

The first versions of the stage were read and changed before the one that
was signed. The following table gives what each run of the stage showed.

===================================== =========================== ===========================================
Stage run                             Result                      Change
===================================== =========================== ===========================================
count compared with 15 in the path    setup -40.3 ps, on the path The full group became a register of its own
of restart                            from the count through      (RTL), so restart is one gate behind two
                                      restart to the MAC loads    registers: that path +58.0 ps
``pop`` from the credit register's D  setup -45.8 ps, from the    ``pop`` taken ahead of the reset's AND
                                      ``rst_n`` port              gate: that path +40.6 ps
names with ``$`` not read             flop ``full`` missing, its  reader fixed, and it now counts the cells
                                      QN net undriven (own proof) it read
names with plain brackets             sign-off's power, ir and    names escaped as in the rest of the layout
                                      parasitics failed
===================================== =========================== ===========================================

The stage's own timing after the ECO, in the layout tool, gave a worst
setup slack of +16.6 ps (a multiplier path, as in the 1.0 layout) and a
worst hold slack of +10.1 ps. The new cells stand within 4 um of
``group_open``. An attempt to keep the new wires inside the 1.0 abstract's
obstructions, by blocking the rest of M2 to M5 while routing, left 139
shorts and was dropped.

4 Frozen figures and the abstract
=================================

The sign-off's frozen check compared the ECO layout with the signed 1.0
layout and kept ports, pins, pin order, outline, placement and the clock
tree, with the five new flip-flops excepted from the clock tree. It gave
the following figures.

======================== ========
Figure                   Value
======================== ========
cells added              49
cells removed            0
cells resized            0
cells moved              0
nets routed again        75
======================== ========

The check does not count fill and decap, of which 41 in rows 209 to 221
gave way and 11 changed size. The abstract keeps its size and its 438
pins, but the new wires change its obstructions inside the partition on
M1 to M5 (5.0 um2 on M5, 0.6 to 1.5 um2 on M2 to M4) within x = 26.4 to
33.2 um and y = 54.2 to 83.1 um. ``make check-eco-abstract`` found no
wire of the top within 0.2 um of those shapes at any of the eight
placements. It failed on a copy of the top with one M5 wire added over the
ECO in ``u_part0``.

The partition's DRC judges 42 of its 210 windows a run, and the default
draw of section 5 covered only part of the ECO's area. Fifteen more draws
of the sign-off's DRC alone (``--only drc --seed 2`` to ``16``) ran on the
ECO layout, and each passed. Together with the default draw they judged
151 of the 210 windows with no violation, among them every window that
meets x = 26.4 to 33.2 um, y = 54.2 to 83.1 um, where the ECO drew. The
windows are listed in ``runs/022_drc_windows.txt``.

5 Partition sign-off
====================

``signoff run signoff/svt_part.toml --record`` on the ECO layout gave the
following verdict::

    PASS  frozen       7 of 7 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  rtl          7 of 7 items passed, 629 s
    PASS  mutants      2 of 2 items passed, 768 s
    PASS  power        3 of 3 items passed, 817 s
    PASS  ir           2 of 2 items passed, 875 s
    SIGNOFF PASS svt_part: 30 passed; not applicable: antenna, rebuilt, levels, record

``equiv`` proved 6,931 registers and 117 outputs equal to the synthesis of
the 1.1 RTL, and ``rtl`` left 416 of 21,232 compare points (multiplier
products) to random cycles, as in 1.0. The recorded figures that moved are
given in the following table. Setup slack (+30.7 ps), hold slack (+9.7 ps),
the die and the core did not move.

======================== ============ ============ =========================================
Figure                   Release 1.0  Run 022      Reason
======================== ============ ============ =========================================
cell area (um2)          6,434.96     6,440.32     the 49 new cells
power (mW)               19.1436      19.1465      the new unit's activity
synthesis cells          37,018       36,886       the reference is the synthesis of 1.1
timed endpoints          28,624       28,644       five new flip-flops
wire length (um)         425,791      426,229      the ECO's wires
======================== ============ ============ =========================================

The synthesis reference is the whole partition synthesized from the 1.1
RTL, whose cell count differs from that of 1.0 by more than the new unit,
because synthesis takes each run afresh. The layout itself holds the 1.0
cells and the 49 new ones.

6 Own checks
============

The own proof of the delivered netlist (``make check-equivalence-final``)
found the ECO netlist equal to the 1.1 RTL in functional mode. Its first
run failed on the missing flop of section 3. The cell check gave 0.71% of
the area in hold buffers, 16.18% SLVT cells and 53.90% utilization. The
partition's scan check ran 20 chains, the longest of 351 flip-flops (347 in
1.0), with 0 mismatches.

7 Mutants of the group logic
============================

``signoff/svt_part_group.toml`` keeps every unit of the partition but
``part_group``, ``part_group_bound`` and the partition's own top module free
of mutants, so that its draw falls on the changed logic. Its run (``--only
bench,mutants``) caught 27 of 30 (90.0%) and 19 of 20 control mutants
(95.0%) with the top's testbench. One mutant was proved equivalent by the
sign-off, and four survived, as the following table gives.

======== ========================================================== =============================================
Mutant   Change                                                     Outcome
======== ========================================================== =============================================
8        ``enable``, ``flush`` and ``flush_mask`` lose their reset  caught by the partition testbench's reset
                                                                    phase, added for it
13       a new group no longer waits for ``h_busy``                 proved, ``make formal-group-mutants``
21       ``station_b`` resets to 4                                  open, see below
103      ``h_clear`` never asserted                                 proved, ``make formal-group-mutants``
======== ========================================================== =============================================

The partition testbench first passed on all four, applied by hand to
copies of the RTL. The sign-off's ``[[extra_bench]]`` entry for it was
accepted by the configuration, but the run did not build or run it, so the
draw was judged on the top's testbench alone.

Mutant 8 changes the reset of the whole port register block of
``svt_part``. The equivalence tool (``tools/prove_mutant.sh`` with the claim
``reset_chosen``) refuted it at ``st_busy``, six frames after a reset during
which ``cfg_flush`` was high. The partition testbench now drives every
configuration input and a tone through its reset and requires every status
output, ``vo_valid`` and ``ti_credit`` to stay low for 16 cycles after it. It
fails on mutant 8 in both simulators and passes on the RTL.

``make formal-group-mutants`` proves four facts of the partition by
induction (``formal/group_mutants.sby``, depth 6): ``h_busy`` implies that
the tone pipeline holds a tone, a group opens only with the pipeline idle,
and no tone starts with a nonzero x in a slot whose h register the group
has not loaded. The same job on a copy whose pipeline starts a tone without
waiting for its h fails at step 3, as it must. By the first fact a new
group's wait for ``h_busy`` is implied by its wait for an idle pipeline, so
mutant 13 changes nothing. The h registers feed only the multiplier
operands of the prediction, so by the other two the value that the clear
of mutant 103 leaves out is only ever multiplied by zero.

Mutant 21 is still open. The equivalence tool refuted it only at bit 7 of
the h SRAM's address (the top bit of ``station_b``), in frame 26 of a
trace. A reading of the RTL finds that ``station_b`` is written at every
pair fix and that a slot's data is used only while the slot is active, so
the read at that address should reach no output. This was not proved, since
the tool compares the SRAMs at their pins, and no test closes it.

The partition's sign-off draw (section 5) had two survivors, 17 and 24.
They are the changes that were mutants 16 and 23 of the release 1.0 draw,
renumbered by the new module, and ``make proof-mutant-part-16`` and ``make
proof-mutant-part-23`` still cover them.
