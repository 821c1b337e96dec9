.. ============================================================================
.. 026_vector_reset_test.rst  A vector at the edge of a core reset, and sign-off again
.. ============================================================================

=================================================================
Run 026: a vector at the edge of a core reset, and sign-off again
=================================================================

1 Change
========

A copy of the RTL whose egress ``vector_sent`` register has an empty reset
branch (``rtl/svt_egress.sv``, line 109) passed every test of CI. The
register then keeps its value through a core reset. A vector taken at the
precoder port at the last edge before the reset reaches the egress leaves
the pulse high through the reset, and the AXI registers count it in
VECTORS once the reset ends. No run had put a handshake on that edge.

The testbench can now hold ``pre_ready`` low until a vector waits at the
precoder port, drop ``rst_n`` and open ``pre_ready`` for one chosen edge of
the core reset, counted from the first edge that sees the pin low. It
fails if the vector was not taken at that edge. The ``reset_core`` case
ends with three such resets, at edges 4, 5 and 6, each followed by a read
of every counter, which the model expects at zero. The core units take the
reset at edge 6, so edge 5 is the one that the fault needs; edges 4 and 6
are there in case the reset arrives one edge earlier or later. The
generator writes the other cases byte for byte as before. The sign-off's
fault list plants the faulty copy and requires ``bench:run/test=reset_core``
to fail (``tests/faults/egress_vector_sent_unreset.patch``).

No RTL, constraint or flow file changed.

2 Tests of the change
=====================

These ran in the repository, on the files that commits ``9c61829`` and
``8d1641e`` hold:

* ``signoff run signoff/hati_svt.toml --only bench`` on the intact RTL:
  15 of 15 items passed in 17 s. The ``reset_core`` log prints the vector
  taken at edges 4, 5 and 6 of its resets.
* The same on a copy with the faulty egress: ``run/test=reset_core``
  failed, ``BENCH FAIL reset_core cycle 4138: read of 018 returned
  00000001, expected 00000000 under mask ffffffff``, after the reset at
  edge 5 alone. The other 14 items passed.
* ``signoff run signoff/hati_svt.toml --only faults``: the new fault was
  caught by ``bench:run/test=reset_core`` with the same message, and the
  four-state and gate faults were caught. The two cell-check faults
  errored, since that checkout held no layout for them to damage.
* The sign-off's function checks as CI runs them (lock, design, bench,
  coverage, mutants): all passed; the mutant draw's survivors are those of
  run 025 (top 9, 18, 103 and 107).
* ``make check-fourstate`` does not catch the fault, on the check as it
  is nor on a trial copy of its testbench that left every functional input
  unknown until the reset pins fell. The egress register then keeps an
  unknown through the reset, but the counter adds an event only under an
  ``if``, which the simulator takes as false on an unknown, so no unknown
  reaches a port. The trial copy was not kept.

3 The same fault on other registers
===================================

The same empty reset branch was tried, one at a time, on the other event
registers of the top's core domain, with ``signoff run --only bench`` on a
copy of the RTL at ``8d1641e``:

=========================== ========================= ================================
Register                    Unit                      Bench
=========================== ========================= ================================
``vector_sent``             ``svt_egress``            ``reset_core`` fails (edge 5)
``vector_sent``             ``svt_axi_regs``          ``reset_core`` fails (edge 4)
``tone_sent``               ``svt_ingress``           every run passes
``tone_dropped``            ``svt_ingress``           every run passes
``tone_sent``               ``svt_axi_regs``          every run passes
``tone_dropped``            ``svt_axi_regs``          every run passes
``group_events``            ``svt_axi_regs``          every run passes
``drop_events``             ``svt_axi_regs``          every run passes
``conflict_events``         ``svt_axi_regs``          every run passes
``abort_events``            ``svt_axi_regs``          every run passes
``floor_events``            ``svt_axi_regs``          every run passes
=========================== ========================= ================================

The nine that pass are open: no test puts their events on the last edges
before a core reset. The event registers of the strip stages and the
partitions were not tried.

4 Run
=====

``make signoff SIGNOFF_ARGS=--release THREADS=8 CPUS=7-14`` ran once, in
a fresh clone of commit ``8d1641e`` beside the repository's own folder,
with an empty build folder. It ran from 21:18:22 on 26 December to
00:55:35 UTC on 27 December, 3 hours 37 minutes, and ``make`` exited 0.
The function checks of section 2, the CI run of section 7 and the trials
of section 3 shared the machine during its first hour, on cores 0 to 7.
The clone's ``git status`` was clean at the end, and both ``COMMIT`` files
of the hand-off set name ``8d1641e`` with no modified file.

================================ ============== ==========================
Step                             Ended (UTC)    Output
================================ ============== ==========================
Partition, RTL to fill           21:22:56       ``9_fill.def``
Partition GDS and views          21:23:10       views at SS, TT and FF
Partition sign-off               21:36:44       ``report.json``
Top, RTL to the shift ECO stage  21:40:42       ``13_eco_shift.def``
Top GDS and views                21:41:27       views at SS, TT and FF
Top sign-off                     00:26:42       ``report.json``
Own checks                       00:43:17       15 targets of ``make checks``
Hand-off set                     00:50:41       ``SHA256SUMS`` of each level
Hand-off constraints check       00:55:35       24 comparisons
================================ ============== ==========================

The layouts are those of run 025: ``9_fill.def`` of the partition has the
checksum ``6f9ac92449a297c0...`` and the top's ``13_eco_shift.def``
``582ef742b86aa088...``, as in run 025. The pictures in ``doc/`` were not
drawn again.

5 Sign-off
==========

Both levels passed under the release bars, and both reports give version
1.6d of the sign-off command and ``release`` true. The record checks
compared the figures with ``runs/signoff.csv`` and every item passed. The
verdict lines::

    PASS  bench        15 of 15 items passed, 337 s
    PASS  gatesim      24 of 24 items passed, 636 s
    PASS  mutants      2 of 2 items passed, 674 s
    PASS  faults       8 of 8 items passed, 14 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS svt_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  bench        15 of 15 items passed, 367 s
    PASS  mutants      2 of 2 items passed, 3602 s
    PASS  drc          3 of 3 items passed, 4898 s
    PASS  routing      6 of 6 items passed, 9791 s
    PASS  faults       5 of 5 items passed, 110 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hati_svt: 31 passed; not applicable: frozen, antenna, rebuilt

The top's fault check caught the new fault: ``egress_vector_sent_unreset
pass caught by bench:run/test=reset_core: BENCH FAIL reset_core cycle
4138: read of 018 returned 00000001, expected 00000000``. The gate-level
runs of both netlists passed ``reset_core`` with its new resets from
three random starts and from all ones. Every figure of both reports'
record items equals run 025's: setup +35.2 ps and hold +12.0 ps, 18.93 mW
and 0.12% IR drop for the partition; setup +48.9 ps, hold +12.2 ps,
157.35 mW, 1.21% IR drop and 549,269 um of wire for the top; 12,014
cycles a symbol and 65 cycles of group latency. The mutant draws caught 28
of 30 and 20 of 20 in the partition and 28 of 30 and 18 of 20 in the top,
with the survivors of run 025 (top 9, 18, 103 and 107, partition 17 and
24). The DRC judged the default draws, 42 of the partition's 210 windows
and 416 of the top's 2,079.

6 Own checks and hand-off
=========================

``make checks`` ran its 15 targets and each passed, the equivalence proof
of the routed partition netlist with ``Verdict: EQUIVALENT (exit 0)``, in
functional mode. Their figures equal run 025's: partition utilization
53.19%, SLVT 15.08%, hold buffers 0.97%; top hold buffers 6.22%, SLVT
6.37%; flat setup at SS +27.9 ps; idle power 14.33% at SS. ``make
handoff`` gathered 18 files for the partition and 26 for the top, and
``make check-handoff-sdc`` matched all 24 comparisons. Every file of the
hand-off set has run 025's checksum except the ``COMMIT`` files, the GDS
files and the SPEF files, which carry the commit and their write dates.

7 CI
====

``.ci/run`` ran on ``8d1641e`` in a fresh clone with an empty ``HOME`` and
``CPUS=0-6``, from 21:29:04 to 21:45:21 UTC, and exited 0. Its function
checks passed ``bench`` 15 of 15 and ``mutants`` 2 of 2.

8 Not run
=========

* The mutant proofs and formal jobs that answer the survivors, which
  ``make signoff`` does not run (they passed in run 024 on the same RTL).
* DRC draws beyond the default.
* Tests for the nine registers of section 3 that keep the fault hidden.
