.. ============================================================================
.. 018_top_drc_draws_2.rst  Four DRC draws on the release layout of the top
.. ============================================================================

==========================================
Run 018: DRC draws on the release layout
==========================================

1 Run
=====

The sign-off's drc check runs the deck on 416 of the top's 2,079 windows.
Four more draws ran on the merged GDS of run 016, whose routed DEF has the
SHA-256 of the release layout of run 017 (the GDS files differ in their
time stamps only), each with its own output folder on 3 cores, two at a
time beside the release run::

    signoff run signoff/hati_svt.toml --only drc --seed N -j 3 --out build/signoff/drc_seedN

Seeds 4 and 5 ran from 03:41 UTC, seeds 2 and 3 from 05:54 UTC. Seeds 2 and
3 repeat the draws of run 014, whose results were lost with the old build
machine, so that the union could be counted again on one layout.

2 Result
========

Every draw passed with no marker outside the stock classes. The following
table gives the draws with the default draw of run 017.

=============== ======== ================ ============== ============
Draw            Windows  Shared with the  Stock markers  Violations
                         other draws
=============== ======== ================ ============== ============
default (017)   416      293              317,310        0
seed 2          416      269              320,006        0
seed 3          416      275              316,531        0
seed 4          416      273              314,847        0
seed 5          416      270              313,911        0
union           1,147    of 2,079 (55.2%)                0
=============== ======== ================ ============== ============

The stock markers of the default draw and of seeds 2 and 3 equal those of
runs 013 and 014, and the union of those three draws is again 844 windows,
so a draw repeats for its seed. Of the 1,147 windows judged, 428 have their
centre in the south partition row, 274 in the strip and 445 in the north
row; 699 were judged by one draw and 117 by all five. The checks took
5,537 s (default, within run 017), 6,551 s, 6,337 s, 6,378 s and 6,229 s.

3 Notes
=======

932 of the 2,079 windows were judged by no draw. Two windows of seed 2
share a centre to 0.1 um in the window script, which counts 415 distinct
centres for that draw; the union may therefore undercount by one. The
list of window centres is printed by ``scripts/drc_windows.py --list`` on
the five output folders, which were not kept.
