.. ----------------------------------------------------------------------------
.. 039_release_2_4.rst : clean-checkout sign-off of release 2.4
.. ----------------------------------------------------------------------------

==============================================
Run 39: clean-checkout sign-off of release 2.4
==============================================

``make signoff`` ran on a fresh clone of commit 83356c6, with an empty
build folder and an empty home folder. It made the three patched copies,
then rebuilt release 1.0, the T312 ECO of release 1.1 and the grade's new
base in one chain, and the low-power base with its spares, the hold ECO on
it and the compact derivative in the other, the two chains side by side,
each layout and sign-off run at its pinned eight threads. It signed each
build off and ran the project's checks on the six layouts, then the steps
that read both chains: the low-power base's LEF and gate drivers, the three
power splits, the bench sweep with the T312 order and hold mask damage,
and the counts of free M7 tracks. It took 117.9 minutes, with nothing else
running, and printed the lines below (chain A, chain B, then the joint
steps).

.. code-block:: text

   PASS  sources
   PASS  layout        PASS  eco-layout      PASS  fast-layout        PASS  fast-xreset
   PASS  run           PASS  eco-run         PASS  fast-run           PASS  fast-exceptions
   PASS  check         PASS  eco-check       PASS  fast-check         PASS  fast-clocks
   PASS  scan          PASS  eco-scan        PASS  fast-lef           PASS  fast-cells
   PASS  xreset        PASS  eco-xreset      PASS  fast-gate-drivers
   PASS  exceptions    PASS  eco-exceptions  PASS  fast-scan
   PASS  clocks        PASS  eco-clocks
   PASS  cells         PASS  eco-cells
   PASS  lp-layout          PASS  lp-eco-layout      PASS  compact-layout
   PASS  lp-run             PASS  lp-eco-run         PASS  compact-run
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
   PASS  power-split        PASS  sweep
   signoff: 63 passed, 0 failed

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

All six configurations gave SIGNOFF PASS, each ``record`` check passed its
16 items against ``runs/signoff.csv``, and every step passed. The lock
check has nothing to compare in a clone outside the project's working
folder, so it counts as not applicable there. It passed in the working
folder. The six final DEFs are those below.

===================  ====================  ================
Build                Final DEF, sha256     Same as
===================  ====================  ================
release 1.0          ``f75badbf43cc86d7``  run 7
release 1.1          ``849084f1118c8136``  run 10
low-power base       ``9ecaec1c3207c821``  run 28
hold ECO             ``04588abf5958ae77``  run 29
1.1 GHz grade        ``f6fb934d6af99c57``  run 33
compact derivative   ``6de74da020e943f3``  run 38
===================  ====================  ================

The five earlier builds were therefore built unchanged by the flow with the
new options, the placement check's new items and the two chains side by
side, and the derivative repeats run 38 exactly. The power splits passed
after their ten damaged inputs failed each time, the gating and hold
proofs passed and were refuted on their damaged units, the four abstracts
on release 1.0's outline counted 965 free M7 tracks (897 with the margins
blocked, which fails), and the derivative's counted 916 of 2,619 (849 with
its margins blocked, which fails). The sweep passed its 410 runs, the
noise run failed on the swapped T312 order, and 20 of the 30 hold runs
failed on the hold mask without its enable, as they must.

The steps took the times below, from the step times that ``make signoff``
keeps (``build/signoff/steps/times.txt``). Each chain's lines add up to
its length, and the clone and the make start take the rest.

=====================================================  ==========
Steps                                                  Minutes
=====================================================  ==========
Patched copies                                         0.0
Chain A: release 1.0 layout, synthesis to GDS          5.2
Chain A: release 1.0 sign-off run                      27.7
Chain A: release 1.0 project checks                    2.8
Chain A: ECO sources, synthesis and layout             2.9
Chain A: ECO sign-off run                              27.5
Chain A: ECO project checks                            2.8
Chain A: grade layout, synthesis to GDS                6.3
Chain A: grade sign-off run                            27.7
Chain A: grade project checks and LEF                  5.4
Chain A in all                                         108.2
Chain B: low-power base layout, synthesis to GDS       5.4
Chain B: low-power base sign-off run                   27.8
Chain B: low-power base project checks, gating proof   5.5
Chain B: hold ECO, its synthesis and cut logic         1.2
Chain B: hold ECO sign-off run                         28.4
Chain B: hold ECO project checks and hold proof        3.3
Chain B: compact layout, synthesis to GDS              5.7
Chain B: compact sign-off run                          26.6
Chain B: compact project checks and damaged cases      8.4
Chain B in all                                         112.2
Joint steps: LEF, gate drivers, power splits           2.3
Joint steps: bench sweep, free M7 tracks               3.8
=====================================================  ==========

The serial ``make signoff`` of release 2.3 took 173.1 minutes for five
configurations (run 34). Side by side, each sign-off run took about 27.7
minutes against 23.4 to 27.7 there, and the six configurations took 117.9.

CI (``.ci/run``) passed all 24 steps on a clean clone of commit 83356c6
with an empty home folder in 19.0 minutes, after this run and with nothing
else running. The low-power lane ended 8.3 minutes in, the grade's lane
with the derivative's three steps (flow to placement, placement check and
early sign-off) 18.2 minutes in, and the main lane at 18.9 minutes. The
commits after 83356c6 change documents and records only.
