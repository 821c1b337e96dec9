.. ============================================================================
.. 013_top_outline_goal.rst  Top sign-off under the outline goal, cut short
.. ============================================================================

=================================================
Run 013: top sign-off under the outline goal
=================================================

1 Run
=====

The whole sign-off of the top started at 20:33 UTC on the day of run 012,
at commit ``b4f8b41``, in a clean clone of the repository that took the
layouts of run 011, with ``-j 8``::

    signoff run signoff/hati_svt.toml -j 8

It was the first whole run of the top to judge the die-area goal of
201,700 um2.

2 Result
========

The run has no verdict. The session that started it ended while the
routing check was still running, about 2 hours 20 minutes in, and ended the
run with it. Every check that had finished by then had passed, among them
the mutants (28 of 30 and 19 of 20, with the survivors that run 015
answers) and the drc check on the default draw of 416 windows (5,718 s, no
marker outside the stock classes). The goals and routing checks never
reported, so the top's outline goal was not judged in this run. Its report
and logs were lost with the build machine.

3 Follow-up
===========

The drc draw of this run is counted in run 014. The outline goal of the top
and the routing check are judged by the whole sign-off of the release
(run 017).
