.. ----------------------------------------------------------------------------
.. 034_release_2_3.rst : clean-checkout sign-off of release 2.3
.. ----------------------------------------------------------------------------

==============================================
Run 34: clean-checkout sign-off of release 2.3
==============================================

``make signoff`` ran on a fresh clone of commit 4d91cc3, with an empty
build folder and an empty home folder, on eight threads. It rebuilt release
1.0, the T312 ECO of release 1.1, the low-power base with its spares, the
hold ECO on it and the grade's new base, signed each off, and ran the
project's checks on the five layouts, both power splits, the gating proof,
the hold proof, the bench sweep with the T312 order and hold mask damage,
and the count of free M7 tracks. It took 173.1 minutes, the first 22 of them
beside a CI run on another clone, and printed the lines below.

.. code-block:: text

   PASS  layout        PASS  eco-layout      PASS  lp-layout          PASS  lp-eco-layout
   PASS  run           PASS  eco-run         PASS  lp-run             PASS  lp-eco-run
   PASS  check         PASS  eco-check       PASS  lp-check           PASS  lp-eco-check
   PASS  scan          PASS  eco-scan        PASS  lp-lef             PASS  lp-eco-scan
   PASS  xreset        PASS  eco-xreset      PASS  lp-gate-drivers    PASS  lp-eco-xreset
   PASS  exceptions    PASS  eco-exceptions  PASS  lp-scan            PASS  lp-eco-exceptions
   PASS  clocks        PASS  eco-clocks      PASS  lp-xreset          PASS  lp-eco-clocks
   PASS  cells         PASS  eco-cells       PASS  lp-exceptions      PASS  lp-eco-cells
                                             PASS  lp-clocks          PASS  hold-proof
                                             PASS  lp-clocks-damaged
                                             PASS  lp-cells
                                             PASS  power-split
                                             PASS  gating-proof
   PASS  fast-layout      PASS  fast-scan         PASS  fast-power-split
   PASS  fast-run         PASS  fast-xreset       PASS  sweep
   PASS  fast-check       PASS  fast-exceptions   PASS  m7-tracks
   PASS  fast-lef         PASS  fast-clocks
   PASS  fast-gate-drivers  PASS  fast-cells
   signoff: 51 passed, 0 failed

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

All five configurations gave SIGNOFF PASS, each ``record`` check passed its
16 items against ``runs/signoff.csv``, and every step passed. The lock
check has nothing to compare in a clone outside the project's working
folder, so it counts as not applicable there. It passed in the working
folder. The five final DEFs are those below.

===============  ====================  ================
Build            Final DEF, sha256     Same as
===============  ====================  ================
release 1.0      ``f75badbf43cc86d7``  run 7
release 1.1      ``849084f1118c8136``  run 10
low-power base   ``9ecaec1c3207c821``  run 28
hold ECO         ``04588abf5958ae77``  run 29
1.1 GHz grade    ``f6fb934d6af99c57``  run 33
===============  ====================  ================

Releases 1.0 and 1.1, the low-power base and the hold ECO were therefore
built unchanged by the flow with the new ``scan_en_slew`` option, and the
grade's new base repeats run 33 exactly. Release 2.0's layout of the grade
is no longer built here, and is rebuilt from its own commit, 433a46a. The
power splits passed after their ten damaged inputs failed, the gating and
hold proofs passed and were refuted on their damaged units, and each of
the four abstracts counted 965 free M7 tracks where the copy with its
margins blocked gave 897 and failed. The sweep passed its 410 runs, 244 of
them on the grade's bench (noise 46, stall 42, each hold run 46, random
start 18), the noise run failed on the swapped T312 order, and 20 of the 30
hold runs failed on the hold mask without its enable, as they must.

The steps took the times below, read from the end times of the step logs.
The first line also holds the clone and the make start.

=========================================  ==========
Step                                       Minutes
=========================================  ==========
Release 1.0 layout, synthesis to GDS       6.0
Release 1.0 sign-off run                   24.1
Release 1.0 project checks                 3.1
ECO sources, synthesis and layout          2.9
ECO sign-off run                           24.6
ECO project checks                         3.3
Low-power base layout, synthesis to GDS    5.0
Low-power base sign-off run                23.4
Low-power base project checks              6.1
Power split and gating proof               1.6
Hold ECO, its synthesis and cut logic      1.3
Hold ECO sign-off run                      27.7
Hold ECO project checks and hold proof     3.7
Grade layout, synthesis to GDS             6.5
Grade sign-off run                         24.6
Grade project checks, LEF, power split     5.6
Bench sweep, free M7 tracks                3.7
=========================================  ==========

CI (``.ci/run``) passed all 21 steps on a clean clone of commit 4d91cc3
with an empty home folder in 22.1 minutes, beside this run. The grade's
lane (function, flow to placement, placement check and early sign-off)
ended 10.2 minutes in, the low-power lane 10.4 minutes in, and the main
lane at the end. The commits after 4d91cc3 change documents and records
only.
