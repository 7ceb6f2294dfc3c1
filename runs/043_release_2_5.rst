.. ----------------------------------------------------------------------------
.. 043_release_2_5.rst : clean-checkout sign-off of release 2.5
.. ----------------------------------------------------------------------------

==============================================
Run 43: clean-checkout sign-off of release 2.5
==============================================

``make signoff`` ran on a fresh clone of commit 359bada, with an empty
build folder and an empty home folder and nothing else running. It made the
three patched copies, then rebuilt release 1.0, the T312 ECO of release 1.1
and the grade in one chain, and the low-power base, its hold ECO and the
compact derivative in the other, side by side, each layout at eight threads
and each sign-off run at six jobs. Every sign-off run timed nine mode and
corner pairs, func, shift and capture at SS, TT and FF, and was followed by
the level's capture step: its analysis on the run's parasitics, the fixed
layouts' exceptions compared with the committed files, and its mask list
with the exceptions check. The joint steps came last, with the damaged
cases of the comparison and the mask lists (``capture-cases``). It took
118.4 minutes and printed the lines below (chain A, chain B, then the joint
steps).

.. code-block:: text

   PASS  sources
   PASS  layout        PASS  eco-layout      PASS  fast-layout        PASS  fast-scan
   PASS  run           PASS  eco-run         PASS  fast-run           PASS  fast-xreset
   PASS  capture       PASS  eco-capture     PASS  fast-capture       PASS  fast-exceptions
   PASS  check         PASS  eco-check       PASS  fast-check         PASS  fast-clocks
   PASS  scan          PASS  eco-scan        PASS  fast-lef           PASS  fast-cells
   PASS  xreset        PASS  eco-xreset      PASS  fast-gate-drivers
   PASS  exceptions    PASS  eco-exceptions
   PASS  clocks        PASS  eco-clocks
   PASS  cells         PASS  eco-cells
   PASS  lp-layout          PASS  lp-eco-layout      PASS  compact-layout
   PASS  lp-run             PASS  lp-eco-run         PASS  compact-run
   PASS  lp-capture         PASS  lp-eco-capture     PASS  compact-capture
   PASS  lp-check           PASS  lp-eco-check       PASS  compact-check
   PASS  lp-scan            PASS  lp-eco-scan        PASS  compact-scan
   PASS  lp-xreset          PASS  lp-eco-xreset      PASS  compact-xreset
   PASS  lp-exceptions      PASS  lp-eco-exceptions  PASS  compact-exceptions
   PASS  lp-clocks          PASS  lp-eco-clocks      PASS  compact-clocks
   PASS  lp-clocks-damaged  PASS  lp-eco-cells       PASS  compact-cells
   PASS  lp-cells           PASS  hold-proof         PASS  compact-gate-drivers
   PASS  gating-proof
   PASS  lp-lef             PASS  fast-power-split     PASS  m7-tracks
   PASS  lp-gate-drivers    PASS  compact-power-split  PASS  compact-m7-tracks
   PASS  power-split        PASS  sweep                PASS  capture-cases
   signoff: 70 passed, 0 failed

   SIGNOFF PASS rlm_top: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS rlm_top-eco: 29 passed; not applicable: lock, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS rlm_top_lp: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS rlm_top_lp-eco: 29 passed; not applicable: lock, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS rlm_top_fast: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS rlm_top_compact: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

Every ``record`` check passed its 16 items against ``runs/signoff.csv``,
whose rows the runs of record 42 wrote with the capture mode. The lock
check has nothing to compare in a clone outside the project's working
folder, so it counts as not applicable there; it passed in the working
folder. The capture steps found each committed exception file equal to a
new analysis of the rebuilt layout (8, 8, 3, 0 and 0 pins), no failing
capture on the compact derivative, and mask lists of 8, 8, 3, 0, 0 and 0
flops. The six final DEFs are those below.

===================  ====================  ================
Build                Final DEF, sha256     Same as
===================  ====================  ================
release 1.0          ``f75badbf43cc86d7``  run 7
release 1.1          ``849084f1118c8136``  run 10
low-power base       ``9ecaec1c3207c821``  run 28
hold ECO             ``04588abf5958ae77``  run 29
1.1 GHz grade        ``f6fb934d6af99c57``  run 33
compact derivative   ``a30faf45cb5888f1``  run 41
===================  ====================  ================

The five fixed builds were therefore rebuilt unchanged by the flow with the
capture option and the new checks, and the derivative repeats run 41.

The steps took the times below, from ``build/signoff/steps/times.txt``.

=====================================================  ==========
Steps                                                  Minutes
=====================================================  ==========
Chain A: release 1.0 layout, sign-off run, capture     5.0, 29.6, 2.0
Chain A: release 1.0 project checks                    2.9
Chain A: ECO layout, sign-off run, capture             2.7, 28.6, 1.8
Chain A: ECO project checks                            2.3
Chain A: grade layout, sign-off run, capture           5.0, 24.2, 1.5
Chain A: grade project checks and LEF                  4.2
Chain A in all                                         109.8
Chain B: low-power base layout, sign-off run, capture  5.2, 29.6, 1.9
Chain B: low-power base checks, gating proof           5.3
Chain B: hold ECO, sign-off run, capture               1.0, 29.9, 1.7
Chain B: hold ECO checks and hold proof                2.5
Chain B: compact layout, sign-off run, capture         7.5, 21.9, 1.2
Chain B: compact checks and damaged cases              5.5
Chain B in all                                         113.1
Joint steps: LEF, gate drivers, power splits           1.7
Joint steps: sweep, free M7 tracks, capture cases      3.6
=====================================================  ==========

Release 2.4's run took 117.9 minutes with six mode and corner pairs a run
at eight jobs (run 39). With nine pairs at six jobs each sign-off run took
21.9 to 29.9 minutes against 26.6 to 28.4 there, and the capture steps
added 1.2 to 2.0 minutes a level.

CI (``.ci/run``) passed all 24 steps on a clean clone of commit 359bada
with an empty home folder in 12.2 minutes, after this run and with nothing
else running. Its four lanes, balanced from the step times of a first
clean-clone CI run (28.6 minutes in three lanes beside a sign-off run),
ended as below. Each early sign-off timed nine mode and corner pairs in
4.6 to 5.1 minutes.

=========================================================  ==========
Lane                                                       Minutes
=========================================================  ==========
main: function checks, release 1.0 to early sign-off,      12.2
documents
grade, unit testbenches, sweep                             9.7
low-power build, hold ECO and ECO function checks          7.7
compact derivative                                         8.4
=========================================================  ==========

The commits after 359bada change documents and records only.
