.. ============================================================================
.. 001_first_synthesis.rst  First synthesis of both levels and NUM_CMUL
.. ============================================================================

=====================================
Run 001: first synthesis and sizing
=====================================

1 Purpose
=========

The first synthesis of the full-size RTL counts the cells of each unit,
decides ``NUM_CMUL`` and confirms the scan chain counts before the scan ports
freeze. Both levels were synthesized at the slow corner with the register
policy that keeps every RTL register, and with the hierarchy kept so that each
unit can be counted. The partition was synthesized at ``NUM_CMUL = 4`` (commit
``1a672ff``) and again at ``NUM_CMUL = 6`` from a copy of the same RTL with
only that value changed. The top was synthesized with the partition as a black
box, for area only.

2 Results
=========

The partition's cell counts by unit are given in the following table.

================== =============== ===============
Unit               NUM_CMUL = 4    NUM_CMUL = 6
================== =============== ===============
part_refresh       9,363           9,688
part_mac           7,237           7,916
part_cmul (each)   2,395 to 2,425  2,101 to 2,747
part_tone_queue    3,167           4,046
svt_part (glue)    4,510           3,511
part_store         1,115           1,119
part_isqrt         834             not read
part_divider (2)   1,398           not read
part_egress        673             not read
total cells        38,357          44,071
registers          6,358           6,700
================== =============== ===============

The top synthesizes to 21,818 cells and 5,668 registers. Its registers are
the calibration table (1,608), the four strip stages (482 each), the five skid
buffers of the egress path (222 to 226 each), the distributor (579), the
counters (224) and the AXI port (181).

3 Decisions
===========

``NUM_CMUL`` stays at 4, the value nearest 27,000 cells a partition. A fifth
multiplier saves no cycle, since 16 products still take 4 cycles, and six give
44,071 cells. The remaining gap is 11,357 cells a partition (42%) and 6,818 at
the top (45%). About 2,700 of the partition's cells are inverters on the
outputs of flip-flops that only have an inverted output in the kit, which the
kept hierarchy stops synthesis from absorbing. The rest is the register-heavy
datapath: the refresh pipeline alone holds about 1,900 registers. No logic was
removed to close the gap.

Eighteen chains a partition would hold 353 flip-flops each, a headroom of 12%
against 400, and twelve at the top 472, over the limit. The chains were
changed to 20 a partition (at most 318, 20% headroom) and 18 at the top (at
most 315, 21%), 178 in all, in commit ``c7f7b36``.

4 Not checked
=============

Timing in this run is the synthesis estimate with ideal clocks, and is not a
layout result. The top's count was made without timing constraints.
