.. ============================================================================
.. 006_partition_signoff_3.rst  Partition sign-off with its fault inputs
.. ============================================================================

==============================================
Run 006: partition sign-off with its faults
==============================================

1 Run
=====

The partition layout of run 003 (the build of commit ``38b8e56``, unchanged
since) was signed off whole in both modes twice. The first run, with
``--record``, passed every check and every fault input of the project's
own checks, and failed only because the pending list still held the row
for the faults check, which the command then asks to remove. The row was
removed and the second run, which compares its figures with
``runs/signoff.csv``, passed.

::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  faults       8 of 8 items passed
    SIGNOFF PASS svt_part: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals

2 Figures
=========

The figures are those of run 003, since the layout is the same; the recorded
file did not change.

======================== ==============
Figure                   Run 006
======================== ==============
setup slack, SS          +30.7 ps
hold slack, FF           +9.7 ps
hold slack, SS           +17.3 ps
power, workload window   19.1 mW
cell area                6,435 um2
utilization              53.9%
======================== ==============

3 Not checked
=============

As in run 003, the SRAMs have typical timing views only and no drawn layout,
so their paths, power and IR drop are estimates.
