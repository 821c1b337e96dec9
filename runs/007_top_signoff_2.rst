.. ============================================================================
.. 007_top_signoff_2.rst  Top sign-off on extracted-wire ECO stages
.. ============================================================================

=================================================
Run 007: top sign-off after the ECO was rebuilt
=================================================

1 Run
=====

The top was rebuilt from commit ``13b5d36`` (with the pending list of
``0b07878``) and the sign-off command ran on it whole in both modes with
``--record``. Before that run the layout was judged several times with
``--only slack,electrical`` (and ``clocks``) while the following causes were
found and mended. Each item names the commit that carries the fix.

1. The layout tool keeps its earlier estimates after ``extract_parasitics``
   unless the result is handed to the timer. Every routed-stage report and
   the ECO stages of run 005 had timed the layout on no wires at all: run
   005's +45 ps of setup was -76 ps at sign-off, made by hold buffers that
   the shift-mode repair put on AXI paths (``29e992f``, ``13b5d36``).
2. The column buffers of the H-tree carried the top's gates as well as the
   partition gates; the taps spread 27.5 ps in the flow (``aea1d65``).
3. In shift mode the AXI branch started ahead of the divider by its
   clock-to-output, about 140 ps at SS (``aea1d65``).
4. Hold repair at global route, with both corners and estimated wires,
   added 3,400 buffers that the extracted layout did not need; hold buffers
   took 10.9% of cell area against the target of 10% (``73276ba``).
5. The timing-driven placement took the port buffers of ``dec_valid`` and
   ``pre_ready`` out (``3b23ef2``).
6. Scan paths between the AXI branch and the core branch, which agree at
   SS but differ by about 100 ps at FF, failed fast-corner hold (-7.9 ps)
   after repair (``ece631d``).
7. A fast-corner hold session alone padded the AXI reset paths into the
   core snapshot by 200 ps (setup -196 ps); the ECO now repairs hold with
   both corners, then setup at SS with the buffers kept, then shift hold at
   FF (``13b5d36``).

The sign-off figures of the judged layout, from the same layout's
``--only slack,electrical`` run: setup +7.1 ps (SS), hold +10.8 ps (shift
mode, FF), +11.6 ps (functional, FF).

2 Result
========

The whole run passed 24 checks and failed DRC. It was stopped after 145
minutes, in its routing check, because that check had by then found 1,693
markers and its verdict was settled; faults, levels and record did not run.

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       13 of 13 items passed
    PASS  crossings    3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm'
            at (500.56, 180.66) in hati_svt; stock blocks have none

3 Diagnosis
===========

This layout kept M6 off the partitions' pin edges (``73276ba``), so the
router reached every pin on M5 from the strip and reported no marker. Sign-off's
own check of the routed layout read it otherwise: nearly all of the 1,693
markers are M5 end-of-line keep-out where the top's wires end at the pins'
inner ends, 0.084 um into the partition, against the abstract's obstruction
rows beyond them (at y = 180.714 um in the north row and 140.586 um in the
south row). The V4 fault sits where a via from M4 lands on the outer end of
``u_part3/ti_data[115]``, within 33 nm of the partition's own V4 on the pin
stub, which the abstract does not show. The M6 band was taken back
(``4a9d4e8``); run 008 has vias from M6 onto the pins again, as in run 004.
