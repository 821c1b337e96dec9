.. ============================================================================
.. 009_top_signoff_4.rst  Top sign-off with the pin stubs in the abstract
.. ============================================================================

=====================================================================
Run 009: top sign-off with each partition pin's stub in the abstract
=====================================================================

1 Diagnosis
===========

Runs 007 and 008 failed the routing check on M5 end-of-line keep-out
markers at the partitions' pin edges (1,693 in run 007; 222 in the first
tile of run 008). The top's routed DEF of run 008, rebuilt, was read at one
pin, ``u_part0/ti_data[10]``:

- the partition's pin is 0.024 x 0.084 um on M5, and the partition's own
  wire of that net goes on along the same track from the edge to a via at
  0.924 um;
- the merged abstract (``write_abstract_lef -bloat_factor 2``) shows that
  stub as obstruction, and the merge joins the stubs of neighbouring pins,
  0.192 um apart, into rows 0.084 to 0.131 um deep that reach beside the
  pin's inner end;
- the top's wire ends inside the pin, 0.066 um into the partition, while
  every marker lay at the pin's inner end, 0.084 um in.

The check thus reads the pin as part of the top net, and the pin's own end
against the obstruction that continues it. A first change cut the pins'
stubs at a band 0.584 um deep and kept the drawn metal within it: the first
tile's 222 markers fell to 134, every one at the band's inner edge, where
the cut pin met the merged obstruction that went on along its stub. That
showed that a pin has to end where its drawn stub ends.

2 Fix
=====

Commit ``49a6d63``. The partition's views stage also writes the abstract
without merging (``svt_part_exact.lef``). The top's copy
(``flow/top/part_lef.py``) joins to each of the 436 edge pins the drawn
metal that continues it, up to its via (237 pins have such a stub, the
deepest 18.7 um), keeps the drawn metal of other nets within 0.2 um of
each pin and stub (180 shapes), and the merged obstructions elsewhere. The
H-tree's fixed cells take the nearest free site within 40 sites, since in
one of the new placements a fixed cell already stood on a column buffer's
site.

3 Sign-off
==========

The top was rebuilt from ``49a6d63`` and the sign-off command ran on it
whole in both modes with ``--record``, with nothing beside it but a trial
reroute stage and the project's own checks, on four other cores. It took 2 hours 22 minutes,
the routing check 8,484 s of it, and ended in SIGNOFF FAIL with 28 checks
passed::

    PASS  drc          3 of 3 items passed, 4544 s
    FAIL  routing      6 of 7 items passed, 8484 s
            fail pending/*: nothing fails under the pending row hati_svt:routing: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR faults       1 of 3 items passed, 2 s
    SIGNOFF FAIL hati_svt (not signed off): 28 passed; failed: routing, faults

- Routing passed on the layout: the check's first tiling found 29 markers
  on twelve nets and the second tiling 9 on five others, none at the same
  place in both, and no item failed but the pending row, which
  had nothing left under it. The row is off the pending list.
- DRC on the merged GDS passed (416 of the die's 2,079 windows drawn); the
  V4 fault of run 007 is gone with the vias from M6 onto the pins.
- LVS, IR drop (static, at the 432 bump points of each supply), slack,
  clocks, crossings, equivalence, RTL, bench, coverage, gate-level
  simulation, power, mutants and levels passed.
- The two top fault rows errored before their faults were built: while the
  run ran, the working tree held an uncommitted change of the Makefile (a
  reroute stage, since taken back) that named a DEF that did not exist, and
  the rows' copies of the project took that Makefile.

Figures recorded in ``runs/signoff.csv``: setup slack +51.8 ps, hold slack
+10.0 ps, 27,908 timed endpoints, wire length 561,907 um, power 159.27 mW,
20,846 cells in the top's synthesis, die 201,679 um2.

4 Project's own checks
======================

On this run's netlists and extracted parasitics and the partition's run
of the same day (SIGNOFF PASS, 29 checks, figures equal to run 006):

=================================== ================ ================
Figure                              SS               FF
=================================== ================ ================
flat setup WNS, functional          +30.4 ps         +272.7 ps
flat hold WNS, functional           +25.1 ps         +9.7 ps
flat setup WNS, shift               +964.8 ps        +981.1 ps
flat hold WNS, shift                +25.1 ps         +9.7 ps
tap spread                          3.1 ps           3.5 ps
insertion, clk                      530.7 ps         330.8 ps
insertion, axi_clk                  509.1 ps         282.8 ps
skew, clk (global spread)           37.2 ps          52.4 ps
skew, axi_clk (global spread)       10.4 ps          4.5 ps
divider ahead of the flops          364.0 ps         192.5 ps
worst-pair skew, clk (OpenSTA)      422.6 ps         254.8 ps
setup spread over the placements    73.2 ps          58.0 ps
=================================== ================ ================

- Idle power: 1.772 mW of standard-cell power idle against 57.088 mW in the
  workload window, 3.10% (limit 15%); 99.8% of nets annotated.
- Cells of the routed top: hold buffers 5.65% of cell area (3,737
  buffers), SLVT 7.22% of cells, channels 9.94 um. Partition: hold buffers
  0.71%, SLVT 16.19%, utilization 53.87%.
- Floorplan and scan of both levels passed; the scan shift simulation ran
  178 chains (at most 347 flip-flops) for 726 cycles, 68,160 bits, with no
  mismatch and no unknown bit.

5 Next
======

The fault rows need a run with a clean working tree; run 010 is that run,
on the same layout.
