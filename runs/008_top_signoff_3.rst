.. ============================================================================
.. 008_top_signoff_3.rst  Top sign-off with repeated H-tree arms, own checks
.. ============================================================================

============================================================
Run 008: top sign-off, flat timing and the project's checks
============================================================

1 Run
=====

The top was rebuilt from commit ``8ae8764``: the ECO stages of run 007, a
repeater in the middle of each root arm of the H-tree, and vias from M6 onto
the partition pins again (the M6 band of run 007 taken back). The sign-off
command ran on it whole in both modes with ``--record``. The project's own
checks ran on the netlists and extracted parasitics that this run and the
partition's run 006 wrote, and on the top's routed DEF.

2 Sign-off
==========

The run passed every check that it reached, 21 in all, and was then killed
by the machine's memory limit (the kernel's out-of-memory killer, at 26.8 GB
in the command's main process) eleven minutes in, while the project's flat
timing and idle-power checks and a rebuild of the top in another folder ran
beside it. LVS, IR drop, DRC, mutants, faults, levels and record were not
judged, and routing had checked one tile.

::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  crossings    3 of 3 items passed
    PASS  clocks       13 of 13 items passed
    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed

Worst slack in the timing reports that the run wrote: setup +55.6 ps
(functional, SS), +196.0 ps (TT), +267.9 ps (FF); hold +33.1 ps (SS),
+21.6 ps (TT) and +13.3 ps (FF) in both modes. The routing check's first
tile held 222 M5 end-of-line keep-out markers at the partitions' pin edges
(y = 180.714 um in the north row, 140.586 and 140.539 um in the south row)
and one M5 spacing marker; the pending list carries the item.


3 Flat timing
=============

``make check-flat`` (``tools/check_flat_timing.sh top``), one session a mode
and corner, both levels' netlists, the top's SPEF and the partition's SPEF
read into each of the eight instances, 5% OCV. It passed.

=============================== ============== ==============
Figure                          SS             FF
=============================== ============== ==============
setup WNS, functional           +30.4 ps       +268.1 ps
hold WNS, functional            +25.1 ps       +9.7 ps
setup WNS, shift                +967.3 ps      +983.7 ps
hold WNS, shift                 +25.1 ps       +9.7 ps
tap arrivals                    251.9-257.5 ps  162.3-167.2 ps
tap spread                      5.6 ps         4.8 ps
insertion, clk                  531.8 ps       331.3 ps
insertion, axi_clk              517.8 ps       288.5 ps
skew, clk (global spread)       42.4 ps        56.7 ps
skew, axi_clk (global spread)   22.3 ps        13.7 ps
divider ahead of the flops      358.8 ps       187.7 ps
worst-pair skew, clk (OpenSTA)  430.7 ps       258.0 ps
=============================== ============== ==============

Paths through each partition's pins, functional mode: worst setup 93.9 to
156.5 ps at SS over the eight placements (u_part0 the least), worst hold
62.4 to 81.6 ps at SS and 32.6 to 38.8 ps at FF. One set of budgets thus
holds at all eight placements.

The check was seen to fail on a bad input: a copy of this run's SPEF in
which the tap net of ``u_part0`` was made 40 times as resistive and
capacitive (``tests/faults/damage_spef.py``) gave setup -971 ps, taps spread
797 ps, ``clk`` insertion 1,593 ps and skew 1,052 ps at SS, each reported
as a failure.

4 Idle power
============

``make check-idle-power`` simulated the sustained workload on the final
netlists of both levels (all eight partitions), took the activity of one
symbol at full rate (12,630 to 24,644 ns) and of the idle window (24,744
to 27,744 ns), and read standard-cell power at TT with the extracted
parasitics; 99.8% of the nets were annotated in both windows.

=========================== ==============
Figure                      Run 008
=========================== ==============
workload, standard cells    57.114 mW
idle, standard cells        1.719 mW
idle against workload       3.01% (limit 15%)
=========================== ==============

The check was seen to fail on a bad input: with every branch clock gate
of a copy of the top netlist held open (``tests/faults/gates_open.py``, 16
gates), idle standard-cell power was 107.461 mW against 128.897 mW in the
workload window, 83.37%, and the check failed.

5 Other checks
==============

=================================== ============== ========================
Check                               Result         Figures
=================================== ============== ========================
cells, top (routed DEF)             pass           hold buffers 6.70% of
                                                   cell area, SLVT 6.55%,
                                                   channels 9.94 um
floorplan and scan, top             pass           18 chains, at most 343
                                                   flops, none off a chain
scan shift, both levels             pass           178 chains, 726 shift
                                                   cycles, 68,160 bits, no
                                                   mismatch or unknown
=================================== ============== ========================
