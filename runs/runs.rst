.. ============================================================================
.. runs.rst  Table of layout and sign-off runs
.. ============================================================================

==============
Hati-SVT runs
==============

1 Table of runs
===============

Each run that decided something is listed below, with the stage it reached
and its figures at that stage. Setup and hold figures are worst slacks at the
slow and fast corners, in ns. A record of each run stands beside this file.

=== ========== ========= ========== ======= ======== ======= ======== ===== ========= ==========================
Run Level      Commit    Stage      WNS     TNS      Hold    Overflow DRC   Area um2  Record
=== ========== ========= ========== ======= ======== ======= ======== ===== ========= ==========================
001 svt_part   1a672ff   synthesis  -0.160  -42.2    n/a     n/a      n/a   8,820     001_first_synthesis
002 svt_part   be648f3   sign-off   -0.004  -0.004   -0.006  0        0     19,194    002_partition_signoff_1
003 svt_part   6fea31b   sign-off   +0.031  0        +0.010  0        0     19,194    003_partition_signoff_2
004 hati_svt   bedee6c   sign-off   +0.035  0        -0.234  0        8     201,680   004_top_signoff_1
005 hati_svt   863aa16   ECO        +0.045  0        +0.010  0        4     201,680   005_top_rebuild
006 svt_part   38b8e56   sign-off   +0.031  0        +0.010  0        0     19,194    006_partition_signoff_3
007 hati_svt   13b5d36   sign-off   +0.007  0        +0.011  0        1,693 201,680   007_top_signoff_2
008 hati_svt   8ae8764   sign-off   +0.056  0        +0.013  0        n/a   201,680   008_top_signoff_3
009 hati_svt   49a6d63   sign-off   +0.052  0        +0.010  0        0     201,680   009_top_signoff_4
010 hati_svt   cc3ef09   sign-off   +0.052  0        +0.010  0        0     201,680   010_top_signoff_5
011 svt_part   fb247ee   sign-off   +0.031  0        +0.010  0        0     19,194    011_make_signoff_clean
011 hati_svt   fb247ee   sign-off   +0.052  0        +0.010  0        0     201,680   011_make_signoff_clean
012 svt_part   5bebd8b   sign-off   +0.031  0        +0.010  0        0     19,194    012_partition_outline_goal
013 hati_svt   b4f8b41   cut short  n/a     n/a      n/a     n/a      0     201,680   013_top_outline_goal
014 hati_svt   fb247ee   DRC draws  n/a     n/a      n/a     n/a      0     201,680   014_top_drc_draws
015 both       cd23b62   function   n/a     n/a      n/a     n/a      n/a   n/a       015_mutants_and_bench
016 svt_part   f13a1d4   sign-off   +0.031  0        +0.010  0        0     19,194    016_handoff_rebuild
017 svt_part   13d5e1e   sign-off   +0.031  0        +0.010  0        0     19,194    017_release
017 hati_svt   13d5e1e   sign-off   +0.052  0        +0.010  0        0     201,680   017_release
018 hati_svt   13d5e1e   DRC draws  n/a     n/a      n/a     n/a      0     201,680   018_top_drc_draws_2
019 both       9c27bf6   function   n/a     n/a      n/a     n/a      0     201,680   019_release_checks
020 svt_part   2656ba7   sign-off   +0.031  0        +0.010  0        0     19,194    020_release_rebuild
020 hati_svt   2656ba7   sign-off   +0.052  0        +0.010  0        0     201,680   020_release_rebuild
021 svt_part   213329a   sign-off   +0.031  0        +0.010  0        0     19,194    021_release_handoff
021 hati_svt   213329a   sign-off   +0.052  0        +0.010  0        0     201,680   021_release_handoff
022 svt_part   199f4b5   ECO        +0.031  0        +0.010  0        0     19,194    022_partition_eco
023 svt_part   199f4b5   sign-off   +0.031  0        +0.010  0        0     19,194    023_release_1_1
023 hati_svt   199f4b5   sign-off   +0.052  0        +0.010  0        0     201,680   023_release_1_1
024 svt_part   9f8d6a3   sign-off   +0.035  0        +0.012  0        0     19,194    024_release_1_2
024 hati_svt   b9c6041   stopped    +0.026  0        +0.012  0        2     201,680   024_release_1_2
024 hati_svt   a36af22   sign-off   +0.049  0        +0.012  0        0     201,680   024_release_1_2
025 svt_part   b170d1a   sign-off   +0.035  0        +0.012  0        0     19,194    025_release_1_2_clean
025 hati_svt   b170d1a   sign-off   +0.049  0        +0.012  0        0     201,680   025_release_1_2_clean
026 svt_part   8d1641e   sign-off   +0.035  0        +0.012  0        0     19,194    026_vector_reset_test
026 hati_svt   8d1641e   sign-off   +0.049  0        +0.012  0        0     201,680   026_vector_reset_test
=== ========== ========= ========== ======= ======== ======= ======== ===== ========= ==========================
