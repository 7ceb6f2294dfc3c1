.. ----------------------------------------------------------------------------
.. 026_release_2_1.rst : clean-checkout sign-off of release 2.1
.. ----------------------------------------------------------------------------

==============================================
Run 26: clean-checkout sign-off of release 2.1
==============================================

``make signoff`` ran on a fresh clone of commit d5455f2, with an empty
build folder and an empty home folder, on eight threads. It rebuilt release
1.0, the T312 ECO of release 1.1, the 1.1 GHz grade and the low-power build
and signed each off, ran the project's checks on the four layouts, the
power split, the gating proof, the bench sweep with the T312 order damage,
and the count of free M7 tracks in the four abstracts. It took 103.7
minutes and printed the lines below.

.. code-block:: text

   PASS  layout        PASS  eco-layout      PASS  fast-layout      PASS  lp-layout
   PASS  run           PASS  eco-run         PASS  fast-run         PASS  lp-run
   PASS  check         PASS  eco-check       PASS  fast-check       PASS  lp-check
   PASS  scan          PASS  eco-scan        PASS  fast-lef         PASS  lp-lef
   PASS  xreset        PASS  eco-xreset      PASS  fast-scan        PASS  lp-gate-drivers
   PASS  exceptions    PASS  eco-exceptions  PASS  fast-xreset      PASS  lp-scan
   PASS  clocks        PASS  eco-clocks      PASS  fast-exceptions  PASS  lp-xreset
   PASS  cells         PASS  eco-cells       PASS  fast-clocks      PASS  lp-exceptions
                                             PASS  fast-cells       PASS  lp-clocks
                                                                    PASS  lp-cells
   PASS  power-split   PASS  gating-proof    PASS  sweep            PASS  m7-tracks
   signoff: 39 passed, 0 failed

   SIGNOFF PASS rlm_top: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS rlm_top-eco: 29 passed; not applicable: lock, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS rlm_top_fast: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS rlm_top_lp: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

Every configuration's ``record`` check passed (16 of 16 figures within 2%
of ``runs/signoff.csv``). The four final DEFs are identical to those of
runs 7, 10, 15 and 25's third layout.

===============  ====================  ================
Build            Final DEF, sha256     Same as
===============  ====================  ================
release 1.0      ``f75badbf43cc86d7``  run 7
release 1.1      ``849084f1118c8136``  run 10
1.1 GHz grade    ``ad13715c136291ea``  run 15
low-power build  ``6b0f214b707cbb46``  run 25, third
===============  ====================  ================

Releases 1.0, 1.1 and 2.0 were therefore built unchanged by the clock tree
step that now hangs gated macro pins, and every layout figure of those runs
holds here. The power split gave 32.922 mW against release 1.1's 65.702 mW
after its nine damaged inputs had each failed, the gating proof passed and
was refuted on the damaged gate, the sweep passed its 242 runs, and each of
the four abstracts gave 965 free M7 tracks, where the case with the margins
blocked gave 897 and failed. The macro gate check passed on the low-power
netlist after failing on release 1.1's. Commit d5455f2 is therefore
release 2.1.

The steps took the times below, read from the end times of the step logs.

=========================================  ==========
Step                                       Minutes
=========================================  ==========
Release 1.0 layout, synthesis to GDS       3.9
Release 1.0 sign-off run                   16.6
Release 1.0 project checks                 2.3
ECO sources, synthesis and layout          2.3
ECO sign-off run                           19.9
ECO project checks                         2.7
Grade layout, synthesis to GDS             4.3
Grade sign-off run                         20.4
Grade project checks and LEF comparison    2.8
Low-power layout, synthesis to GDS         3.8
Low-power sign-off run                     18.6
Low-power project checks                   3.2
Power split and gating proof               0.9
Bench sweep and T312 order damage          1.6
Free M7 tracks                             0.4
=========================================  ==========

The lock check has nothing to compare in a clone outside the project's
working folder, so it counts as not applicable there. It passed in the
working folder in run 25. CI (``.ci/run``) passed all 20 steps on a clean
clone of commit 8df273e with an empty home folder in 22.4 minutes, with
the low-power build's four steps in a lane beside the others and the
proofs of ``make proofs-lp`` running on the same machine for part of the
time. The commits from 8df273e to d5455f2 change the low-power proofs, the
low-power build's clock tree step, which CI does not reach, a report and
documents.
CI passed all 20 steps again on a clean clone of commit 135916a, which
records this run, in 22.6 minutes with nothing else running. ``make
proofs-lp`` is not part of ``make signoff``; it passed its seven proofs on
the working tree of commit 6218332 (record 25).
