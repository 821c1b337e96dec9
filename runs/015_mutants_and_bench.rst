.. ============================================================================
.. 015_mutants_and_bench.rst  Surviving mutants answered, second draw
.. ============================================================================

=================================================
Run 015: surviving mutants and a second draw
=================================================

1 Runs
======

Runs 010 and 011 left five survivors in the top's draw (8, 17, 102, 105
and 107) and four in the partition's (16, 23, 96 and 98), which had been
judged by reading and simulation only. Each now has a test that kills it
or a proof, as section 2 gives. The testbench was then held against a
second draw (``--seed 2``) of the top, which failed the bar, and its
survivors got tests in turn. The following sign-off runs were made, each
with its own output folder.

===== ========= =============================================== ===============================
Step  Commit    Run                                             Result
===== ========= =============================================== ===============================
a     b4f8b41   top, whole (run 013), default draw              28 of 30, 19 of 20, PASS
b     b4f8b41   top, ``--only mutants --seed 2``                25 of 30, 17 of 20, FAIL
c     214f069   top, ``--only mutants --seed 2``                29 of 30, 20 of 20, PASS
d     214f069   partition, ``--only bench,coverage,mutants,     28 of 30, 20 of 20, PASS
                gatesim``, workload run alone
e     214f069   partition, ``--only mutants --seed 2``,         26 of 30, 18 of 20, PASS
                workload run alone
f     eb3e6e2   partition, ``--only mutants --seed 2``, all     29 of 30, 20 of 20, PASS
                twelve runs
g     cd23b62   top, ``--only bench,coverage,mutants,gatesim``  28 of 30, 19 of 20, PASS
h     cd23b62   top, ``--only mutants --seed 2``                29 of 30, 20 of 20, PASS
i     cd23b62   partition, ``--only bench,coverage,mutants,     28 of 30, 20 of 20, PASS
                gatesim``, all twelve runs
j     cd23b62   partition, ``--only mutants --seed 2``          30 of 30, 20 of 20, PASS
===== ========= =============================================== ===============================

Steps g to j are the final testbench. The two numbers are the general and
the control draw, against bars of 26 of 30 and 14 of 20.

Step b failed with this line::

    FAIL  mutants      1 of 2 items passed, 861 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Step c passed with this one::

    PASS  mutants      2 of 2 items passed, 555 s
            note: survivor 5 (all): rtl/svt_ingress.sv:99: u_ingress.credits[5] stuck at 1 in
            'credits[p] != 4'(QUEUE_DEPTH)', in the logic of u_ingress.outstanding

2 Survivors and their answers
=============================

Every survivor of the draws above is listed in the following table with
the test that kills it or the proof that it changes no output. A test
named by its run was shown to fail on the sign-off's mutated netlist, and
all twelve runs pass with no mutant. The own checks and proofs are make
targets.

====== ====== ================================= ================================================
Draw   Mutant Change                            Answer
====== ====== ================================= ================================================
top 1  8      normalizer arm for ``q`` of 1 to  ``make proof-mutant-8`` (equivalent on the
              3                                 refresh for power at 2^14 or more) and
                                                ``make formal-mutant-8`` (that floor, from the
                                                distributor's 16-tone groups)
top 1  17     gate enables held open after      ``make check-monitors`` fails (3,051 cycles
              reset                             after traffic against 3)
top 1  102    counter snapshot one cycle late   ``axi`` run, timed counter reads
top 1  105    counter gate enable stuck at 1    ``make check-monitors`` fails
top 1  107    merge grant of strip stage 3      ``random`` and ``workload`` runs, merge bound
part 1 16     bit 9 in the compare against      ``make proof-mutant-part-16`` (equivalent)
              -32768
part 1 23     bit 1 of a stored vector field    not proved: the refresh reads bits 3 and up
                                                of each field (``part_refresh.sv`` 434 to
                                                437); refuted at the SRAM's write pin with
                                                the SRAM as a black box
part 1 96     vector valid high after reset     ``workload`` run, flush during a refresh
part 1 98     pair fixed in every cycle         ``workload`` and ``group_rules`` runs
top 2  0      projection shift below 2^17       ``numerics`` run, small projection
top 2  5      distributor activity held high    ``make check-monitors`` fails (distributor
                                                and counter gates)
top 2  7      flush in the pair-fixing cycle    ``flush`` run
top 2  20     divider held in AXI reset alone   ``reset_axi`` and ``reset_phase`` runs
top 2  28     step weight arm of MU 1 to 3      ``numerics`` run, every leading bit of MU
top 2  97     calibration hold of partition 0   ``numerics`` run, queued last tones
top 2  100    flushed slot writes back          ``flush`` run, flush during a refresh
top 2  106    last tone not held behind an      ``numerics`` run, queued last tones
              earlier one
====== ====== ================================= ================================================

Mutants 17, 105 and 5 change power, and mutant 5 also the level of
``dec_ready`` while no tone is offered, which the interface leaves free.
No port shows them, so the sign-off's draw keeps them as survivors. The
proof of mutant 8 holds on the refresh with both power inputs at 2^14 or
more. The three property proofs of ``formal/`` give that floor from the
distributor's group bound through the tone queue to the power step. The
strip stage's tone path between those units is argued from the RTL and
not proved. Note that the partition alone accepts groups of more than 16
tones, and 32 full-scale tones wrap its accumulator to 2. Mutant 23 was
also proved with the SRAM given as a memory model (273 s), but the control
patch on a bit that is read gave no answer in 600 s, so that proof was
not shown able to fail and is not counted.

3 Function checks on the final testbench
========================================

The testbench changed after runs 012 and 013, so the checks that run it
were repeated at commit ``cd23b62`` (steps g to j). Every one passed, as
the following table gives. Symbol time (12,014 cycles), group latency (65
cycles) and the idle window (24,744 to 27,744 ns) are unchanged, so the
power figures of runs 012 and 013, which come from the workload run up to
the idle window, still stand.

=============== =============== =============== ===============
Check           Top             Partition       Bars
=============== =============== =============== ===============
bench           15 of 15 items  15 of 15 items
gate-level      24 of 24 items  24 of 24 items
lines           99.8%           100.0%          90%
branches        99.5%           100.0%          90%
mutants, draw 1 28/30, 19/20    28/30, 20/20    26/30, 14/20
mutants, draw 2 29/30, 20/20    30/30, 20/20    26/30, 14/20
=============== =============== =============== ===============

The own checks and proofs that answer the mutants no port sees passed on
the same commit: ``make check-monitors`` (3 s; latest gate closing 3
cycles against bounds of 0 to 3, smallest normalizer input 16,400),
``make formal-mutant-8`` (25 s, three PASS), ``make proof-mutant-8`` and
``make proof-mutant-part-16`` (each about 10 s, EQUIVALENT).

The partition's design file listed the workload run alone until commit
``eb3e6e2``, so its draw saw one run of twelve. Its second draw then left
six survivors (step e), five of which the other runs kill (step f). The
sixth, bit 2 of slot a's station stuck at 0 where a flush marks the slot,
got a flush at the pair decision with a slot-a station above 3 (step j).

4 Notes
=======

The top's draws are simulated on the whole block, and the partition's on
the partition in all eight places. The tests of the partition's mutants 96
and 98 were put into the workload case, after its idle window, while the
partition's draw still ran that run alone.
The new merge check counts the vectors between the two vectors of one
refresh. Its partner bound of 2 was seen to fail on mutant 107; its total
bound of 14 has not been seen to fail on any input.
