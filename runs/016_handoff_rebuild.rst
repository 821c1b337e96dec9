.. ============================================================================
.. 016_handoff_rebuild.rst  Rebuild on a new machine and the hand-off set
.. ============================================================================

=================================================
Run 016: rebuild and hand-off set
=================================================

1 Run
=====

The build machine was replaced, and with it every built file. Both levels
were rebuilt from commit ``3e2a0f0`` with ``make part top`` on 8 cores
(``THREADS=8``) in 16 minutes, from 02:47 to 03:03 UTC. The timing of the
rebuilt layouts, read by ``signoff run --only slack`` into output folders
of their own, equals that of run 011 at both levels, and the
partition's functional setup at SS read 16.9 ps again with the views
stage's SPEF. On these layouts the hand-off set was reworked (commit
``f13a1d4``), the own checks that read it ran, and the partition passed a
whole sign-off run with the release bars::

    signoff run signoff/svt_part.toml --release -j 8

2 Hand-off constraints
======================

The hand-off check reads each delivered SDC in a fresh timing session with
the delivered netlist, models and SPEF alone, and compares the worst slack
at SS with the sign-off run's. It failed before the fix in two ways. The
delivered SPEF came from the views stage, whose extraction differs from the
sign-off's (the sign-off sets the kit's via resistances on the cut layers
before it extracts). In shift mode the kit's clock gates, whose delay arcs
carry a condition on ``ENA`` and ``SE``, passed no clock edge in the fresh
session with ``SE`` held high, so the registers behind them were untimed,
and the top's shift constraints had also taken their mean arrival without
them (``u_clock_reset.u_axi_sync.stage_n[4]`` in place of
``u_ingress.tone_data[157]``, 433.7 ps early in place of 442.3 ps).

The hand-off set now takes the SPEF of the sign-off run of each level, and
the constraints generator, the hand-off check and the flat timing check
read the sequential libraries from copies whose clock gate delay arcs carry
no condition. The following table gives the slack at SS that the check
read at each step, in ps.

============= ====== ====== =========== ============ ============ ========
Level         Mode   Check  Views SPEF  Sign-off     Also gate    Signed
                                        SPEF         arcs
============= ====== ====== =========== ============ ============ ========
``svt_part``  func   setup  16.9        30.7         30.7         30.7
``svt_part``  func   hold   16.6        17.3         17.3         17.3
``hati_svt``  shift  hold   n/a         41.3         30.5         32.7
============= ====== ====== =========== ============ ============ ========

The 30.5 ps of the fourth column came from the old mean arrival. With the
constraints regenerated on the same library copies every slack matched::

    svt_part  func   setup  SS  slack     30.7 ps  signed     30.7 ps  matches
    svt_part  shift  hold   SS  slack     17.3 ps  signed     17.3 ps  matches
    hati_svt  func   setup  SS  slack     51.8 ps  signed     51.8 ps  matches
    hati_svt  func   hold   SS  slack     32.7 ps  signed     32.7 ps  matches
    hati_svt  shift  setup  SS  slack    964.8 ps  signed    964.8 ps  matches
    hati_svt  shift  hold   SS  slack     32.7 ps  signed     32.7 ps  matches
    check-handoff-sdc: PASS

With the views stage's SPEF in place of the delivered one
(``CHECK_SPEF``), the check fails as it should::

    fail: svt_part func: setup slack 16.9 ps, signed 30.7 ps, more than 1 ps apart

The flat timing check gave the same 124 figures with the library copies as
with the kit's own.

3 Release bars of the partition
===============================

The whole sign-off of the partition with ``--release`` passed, with the
figures of runs 011 and 012, in 27 minutes from 03:20 UTC::

    PASS  mutants      2 of 2 items passed, 973 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       8 of 8 items passed, 11 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS svt_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

4 Tap arrivals
==============

The tap report of the top, at SS and FF, gave the following lines (ps).
The whole report is part of the hand-off set::

    Tap arrivals at the slow corner after 13_eco_shift (ps)
    u_part0      u_part0/clk         247.0
    u_part3      u_part3/clk         245.5
    u_part6      u_part6/clk         249.5
    u_part7      u_part7/clk         245.2
    tap mean         247.6
    tap spread         4.2
    partition insertion at slow     228.0
    leaf spread                      25.7

    Tap arrivals at the fast corner after 13_eco_shift (ps)
    tap mean         157.4
    tap spread         3.9

The spread at the taps is 4.2 ps at SS and 3.9 ps at FF, against the
target of 20 ps. The flat timing check, which reads the arrival at the
first cell behind each tap, gave 3.1 ps and 3.5 ps.

5 Own checks
============

The flat timing and idle-power checks, run on the netlists and parasitics
of the two ``--only slack`` runs, passed with the figures of run 011
(worst boundary setup at SS 88.7 ps at ``u_part0``, boundary hold at FF
26.4 ps and 25.5 ps at ``u_part5``, idle power 3.10%). The other own checks
and the top's whole sign-off ran in run 017, from a fresh clone.
