.. ============================================================================
.. 014_top_drc_draws.rst  Two more DRC draws on the merged top GDS
.. ============================================================================

==================================
Run 014: DRC draws on the top GDS
==================================

1 Run
=====

The sign-off's DRC check runs the deck on 416 of the top's 2,079 windows,
drawn by the command. Two more draws ran on the merged GDS of the signed
layout (the layout of runs 009 to 013), each on its own with ``--only drc
--seed N``, 4 cores and its own output folder, beside other work::

    signoff run signoff/hati_svt.toml --only drc --seed 2 -j 4 --out build/signoff/drc_seed2
    signoff run signoff/hati_svt.toml --only drc --seed 3 -j 4 --out build/signoff/drc_seed3

They started at 19:22 UTC and took 5,466 s and 5,301 s. The default draw
ran again inside run 013 (5,718 s).

2 Result
========

Both passed with no marker outside the stock classes::

    PASS  drc          3 of 3 items passed, 5466 s
            note: the deck ran on 416 of the die's 2079 windows; --seed draws others
            note: 320006 markers lie in 15 rules that stock blocks break too, and are not judged

``scripts/drc_windows.py`` places each window by the extent of its device
layer and counts the windows of each draw and their union. The following
table gives its output for the three draws.

=============== ======== ================ ============== ===================
Draw            Windows  Shared with the  Stock markers  Violations
                         other draws
=============== ======== ================ ============== ===================
default (013)   416      232              317,310        0
seed 2          416      214              320,006        0
seed 3          416      225              316,531        0
union           844      of 2,079 (40.6%)                0
=============== ======== ================ ============== ===================

Of the 844 windows, 281 have their centre in the south partition row, 256
in the strip (140.67 to 180.63 um) and 307 in the north row. The list of
window centres with the draws that hold each is printed by
``scripts/drc_windows.py --list`` on the three output folders. The stock
markers lie in the same 15 rules in each draw, led by the AUX via rules of
M3 to M8 (``V7.M8.AUX.2``, ``V4.M5.AUX.2``, ``V6.M7.AUX.2``), ``M1.S.2``
and ``LIG.S.4-5``.

3 Notes
=======

No marker needed a fix. 1,235 of the 2,079 windows were judged by none of
the three draws. The draws overlap more than independent draws of 416
would, which share about 150 windows with the two others, so the command
seems to weight its draw. This was not examined further. The window list script exits with an
error on a folder that holds no window GDS.
