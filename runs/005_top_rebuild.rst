.. ============================================================================
.. 005_top_rebuild.rst  Top rebuilt with the fixes of run 004
.. ============================================================================

=======================================
Run 005: top rebuilt after its sign-off
=======================================

1 Run
=====

The top was rebuilt from commit ``863aa16`` with the reset stages, the
divider's own clock buffer, the scan output buffers, the smaller merge factor
of the partition abstract and the two ECO stages. The layout flow's own
reports were read. No sign-off run has judged this layout.

2 Before and after
==================

The following table compares the flow's reports of the layout that run 004
signed off with those of this build.

=============================== ============== ==============
Figure                          Run 004        Run 005
=============================== ============== ==============
setup, SS, after the ECO        -4.4 ps        +45.2 ps
hold, shift mode, after the ECO not repaired   +15.0 ps
hold, functional, FF            +9.5 ps        +10.3 ps
router markers                  8              4
tap spread, SS / FF             8.8 / 3.9 ps   27.5 / 12.5 ps
top leaves, spread at SS        not read       18.8 ps
skew at the top, estimate       23 ps          29.7 ps
=============================== ============== ==============

3 Failed or unchecked
=====================

The tap spread grew over its 20 ps target. The column nets of the H-tree
carry the top's gates and leaf buffers, whose number and place differ from
column to column. Moving them behind one buffer a column gave 2.8 ps at the
taps but left the top leaves 258 ps apart, because the padding of the leaf
trees no longer reached them, so it was taken back. The four router markers
sit where top wires end on north-partition pins next to obstructions of the
partition abstract. An M5 band kept free along the partition's pin edge gave
12 markers and was taken back.
