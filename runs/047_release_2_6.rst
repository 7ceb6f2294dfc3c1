.. ----------------------------------------------------------------------------
.. 047_release_2_6.rst : release 2.6 from a clean checkout, and CI
.. ----------------------------------------------------------------------------

=======================================================
Run 47: release 2.6 from a clean checkout, four levels
=======================================================

Run 47 ran ``make signoff`` on a fresh clone of commit c4ded04 with empty
build and home folders. It took 100.2 minutes and passed 51 of its 52
steps. Each of the four sign-off runs gave SIGNOFF PASS with the record
check at 16 of 16, and the release's, the grade's and the compact
derivative's final DEFs equal those of run 45 (92418f7a, 7443cd64 and
0bd3ce4a). The low-power build's DEF equals its second layout (bc836eff).

The failed step was ``lp-lef``: that layout's abstract carried an M7
obstruction over the east die margin, where its router had run
``fe2_pilot_data[1]``, so it differed from the release's::

   PASS  outline                rlm_top, SIZE 176.742 BY 110.43 ;
   PASS  pins                   279 pins with equal direction, use, layers and shapes
   FAIL  obstructions           the obstructions differ
   LEF COMPARISON FAILED: 1 items

Commit 992945e adds the option ``m7_margins`` to the low-power build, as
the grade has it (record 45). Its third layout (DEF 052bc706) was signed
off with ``--record`` (SIGNOFF PASS, record 46), and its steps of ``make
signoff`` were then run one by one in the build folder, each passing:
``lp-capture``, ``lp-check``, ``lp-scan``, ``lp-xreset``,
``lp-exceptions``, ``lp-clocks``, ``lp-clocks-damaged``, ``lp-cells``,
``lp-lef`` (32 obstruction statements equal), ``lp-gate-drivers``, the
three power splits and ``m7-tracks`` (965 free tracks on each of the three
abstracts). The full ``make signoff`` was not run again on the final
commit.

The run also showed that ``make signoff`` counted the check lines of a
failing step's log tail that begin with PASS, and printed "53 passed, -1
failed" while it failed as it must. It now counts only a step's own
verdict line, in ``make ci`` too.

Steps
=====

The steps took the times below, from ``build/signoff/steps/times.txt``.
The two chains ran side by side, and for their first half beside CI.

=====================================================  ==========
Steps                                                  Minutes
=====================================================  ==========
Chain A: release layout, sign-off run, capture         4.5, 41.7, 1.7
Chain A: release checks                                2.4
Chain A: grade layout, sign-off run, capture           4.9, 25.6, 1.7
Chain A: grade checks and LEF                          4.9
Chain B: low-power layout, sign-off run, capture       7.7, 42.0, 1.6
Chain B: low-power checks, gating and hold proofs      4.1
Chain B: compact layout, sign-off run, capture         6.5, 24.3, 1.2
Chain B: compact checks                                7.1
Joint steps: LEF, gate drivers, power splits           1.9
Joint steps: sweep, free M7 tracks, capture cases      3.8
=====================================================  ==========

Project checks
==============

The project's checks on the final layouts gave the figures below, those
of the low-power build from its one-by-one steps.

==========================  ==================  ==================  ==================  ==================
Check                       Release             Low-power build     Grade               Compact
==========================  ==================  ==================  ==================  ==================
utilization at floorplan    52.9%               53.5%, spares       53.2%, spares       59.6%, spares
scan chains                 1,078 or 1,079      1,086 or 1,087      1,086 or 1,087      1,086
worst skew at SS            41.5 ps (fe1)       56.1 ps (core)      58.1 ps (core)      48.1 ps (core)
worst insertion at SS       292.3 ps (fe2)      291.6 ps (fe1)      288.2 ps (core)     282.6 ps (core)
hold cells, area            3.16%               3.17%               3.20%               2.96%
SLVT cells                  8.58%               8.38%               17.78%              8.21%
capture masks               3                   0                   5                   0
free M7 tracks              965                 965                 965                 915 (873 needed)
==========================  ==================  ==================  ==================  ==================

The bench sweep passed 410 of 410 runs, and its damaged runs (T312 order,
hold mask without its enable) failed as they must. The capture cases, the
view capture cases and the damaged cases of the power split, the gate
drivers, the clock check and the placement check failed as they must.

CI
==

``.ci/run`` passed all 22 steps on a clean clone of commit b14aeb6 with an
empty home folder in 15.5 minutes, the first part of it beside the end of
this run. It passed all 22 steps again on commit b8b90ce, with the new step
count of ``make signoff`` and ``make ci`` and the documents of the release,
in 14.5 minutes with nothing else running.
