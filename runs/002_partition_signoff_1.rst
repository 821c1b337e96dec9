.. ============================================================================
.. 002_partition_signoff_1.rst  First whole sign-off run of the partition
.. ============================================================================

==========================================
Run 002: first sign-off of the partition
==========================================

1 Run
=====

The partition was built from commit ``be648f3`` with 20 scan chains, routed
on M1 to M5, filled and streamed, and the sign-off command ran on it whole in
both modes. The layout reached 53.6% utilization in a die of 146.88 x
130.68 um, with no router violations. The run ended in 22 passed checks and
six failed ones, as the following lines of its report show.

::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 40 of 46638 loaded nets have no or partial parasitics
            (unrouted or open?): scan_in[0], scan_in[10], ...
    FAIL  slack        31 of 36 items passed
            fail setup/func/SS: -0.003942 ns, u_store.u_h_lo.u_ram/rd_out[57]
            to u_refresh.channel_new[7][11]$_DFF_P_/D; 1 of 13045 endpoints miss
            fail hold/func/SS: -0.00569 ns, scan_in[9] to
            u_queue.cal_hold[22]$_DFFE_PP_/SI; 5 of 13045 endpoints miss
    ERROR power        the parasitics do not fit the layout (instance
            scan_input_buffer_scan_in\[0\]:A not found)
    FAIL  mutants      all: 25 of 30 caught (at least 26 of 30)

2 Diagnosis and fix
===================

The 40 nets without parasitics are the scan inputs and the nets behind their
buffers. The stitch script named each buffer after its port, brackets
included, and the timer read ``scan_input_buffer_scan_in[0]`` as a bit of a
bus, so the extracted nets matched no instance. This also stopped the power
and IR checks, and left the scan input paths without wire delay in the flow's
hold repair, which explains the five hold misses at the scan inputs. The
stitch script now gives the added cells and nets plain names.

The one setup miss starts at the SRAM: 240 ps from the clock to the read
data, with the macro's clock 28 ps later than the capturing flop's, and an
adder of 35 cells behind it. The SRAM read data and the multiplier operands
are now registered in the RTL (run 003).

The mutant check of the partition draws from the partition's RTL alone and
caught 25 of 30. The survivors need new traffic: a full output buffer under
backpressure, the error's saturation at its negative end, an entry refreshed
more than 255 times, and the start of a tone's prediction.

3 Figures
=========

The following table gives the run's main figures.

======================== ============
Figure                   Value
======================== ============
die area                 19,194 um2
cell area                6,349 um2
synthesized cells        38,354
setup slack, func SS     -3.9 ps
hold slack, func SS      -5.7 ps
wire length              402,630 um
router violations        0
DRC markers (judged)     0
======================== ============

4 Not checked
=============

Power and IR drop did not run because of the parasitics fault. The shift
mode's crossings were not searched, as the command notes.
