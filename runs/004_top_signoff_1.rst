.. ============================================================================
.. 004_top_signoff_1.rst  First whole sign-off run of the top level
.. ============================================================================

======================================
Run 004: first sign-off of the top
======================================

1 Run
=====

The top was built from commit ``bedee6c`` on the partition views of run 003,
routed on M2 to M7 with the bump mesh on M8 and M9, and the sign-off command
ran on it whole in both modes. The die is 627.70 x 321.30 um (201,680 um2).
22 checks passed, among them bench, coverage, mutants (28 of 30 and 17 of
20), gatesim, equiv, rtl, power (159.4 mW, of which 153.1 mW are the SRAM
estimates), ir (1.22% against the top's share of 2%), lvs, drc and setup at
every corner (worst +35 ps). The failures are given in the following lines
of its report.

::

    FAIL  structure    constant_output: s_axi_bresp[0], s_axi_bresp[1], ...
                       unread_input: s_axi_araddr[0], s_axi_araddr[1], ...
    FAIL  electrical   slew/func/SS: u_part6/vo_data[106] 0.3243 ns (at most 0.32)
                       port_buffers: 14 ports meet logic with no buffer: scan_out[21], ...
    FAIL  slack        output_hold/shift/SS: -0.23432 ns, clk to axi_clk_out
                       hold/shift/FF: -0.054848 ns, u_axi_regs.cfg_mu[7] to
                       u_part1/cfg_mu[7]; 140 of 13708 endpoints miss
    FAIL  crossings    synchroniser/rst_n: stage 3 of 5 must feed one flip-flop
                       of its own clock and nothing else, and feeds
                       u_clock_reset.axi_reset_n, u_clock_reset.divider
    FAIL  clocks       slew/func/TT: 96.927 ps (at most 60),
                       u_clock_reset.divider$_DFF_P_/CLK
    FAIL  routing      rules/Metal_Spacing/M5: 8, at the pins of the north
                       partitions
    FAIL  levels       svt_part: report says FAIL, changed since
    ERROR faults       fourstate_unreset: the command fails without the fault

2 Diagnosis and fix
===================

The following table gives each failure, its cause and what followed. Fixes
marked as not re-run were committed but no whole top run has judged them.

==================== ===================================================== ==========================================
Check                Cause                                                 Fix
==================== ===================================================== ==========================================
structure            AXI responses are always OKAY; the byte address bits  listed under [[allow]] with reasons; not
                     and unused data bits are never read                   re-run
crossings            the divider was held from the third stages            divider from the fifth stages, domains two
                                                                           stages later (RTL, bench passes); not re-run
clocks               the divider's clock pin hung on the trunk wire        own leaf buffer beside it; not re-run
slack, shift hold    in shift mode the AXI registers take the core clock   ECO stage repairing hold in shift mode;
                     ahead of the divider                                  the flow reads +15 ps; not re-run
slack, axi_clk_out   the forwarded clock was timed as data in shift mode   generated clock on the port in shift mode
electrical, buffers  the partition chains' AND gates drove their ports     a buffer at each scan output; not re-run
electrical, slew     one long vector net                                   repair_design in the ECO stage; not re-run
routing              the partition abstract has obstructions 0.024 um      open: a smaller merge factor left 4; a pin
                     beside some edge pins, at the end of the top's wire   band in the partition made 12 (reverted)
levels               the partition's last run failed only its faults       chain-cut fault fixed; partition not re-run
faults               four-state bound of 5 cycles predates the reset       bound of 7 cycles from the specification
                     stages                                                
==================== ===================================================== ==========================================

3 Not checked
=============

No whole top run followed these fixes. The clock skew that the command
reports for the top, 447 ps, counts the divider, which is clocked about
400 ps ahead of the leaves by design; the flow's own estimate without it was
30 ps. Flat timing across both levels and the idle-power figure were not run
on final netlists.
