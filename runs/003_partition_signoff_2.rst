.. ============================================================================
.. 003_partition_signoff_2.rst  Partition sign-off after the RTL timing fixes
.. ============================================================================

==============================================
Run 003: partition sign-off after timing fixes
==============================================

1 Run
=====

The partition was rebuilt from commit ``6fea31b``, with the SRAM read data,
the multiplier operands and the enable registered in the RTL and the scan
buffers renamed, and the sign-off command ran on it whole in both modes with
``--record``. Every check passed.

::

    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: 15696 markers lie in 10 rules that stock blocks break too,
            and are not judged
    SIGNOFF PASS svt_part: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

2 Before and after
==================

The following table compares the figures with the first run.

======================== ============== ==============
Figure                   Run 002        Run 003
======================== ============== ==============
synthesized cells        38,354         37,018
setup slack, worst       -3.9 ps        +30.7 ps
hold slack, worst        -5.7 ps        +9.7 ps
nets without parasitics  40             0
cell area                6,349 um2      6,435 um2
wire length              402,630 um     425,790 um
power, workload          not run        24.7 mW
group latency (cycles)   62             65
======================== ============== ==============

3 Not checked
=============

The SRAMs have typical timing views only and no drawn layout, so their paths,
power and IR drop are estimates. Sign-off ran its DRC deck on 42 of the die's
210 windows. The shift mode's crossings were not searched, since that mode
only shifts the chains.
