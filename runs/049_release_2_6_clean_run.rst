.. ----------------------------------------------------------------------------
.. 049_release_2_6_clean_run.rst : release 2.6, every step from a clean checkout
.. ----------------------------------------------------------------------------

============================================================
Run 49: release 2.6 from a clean checkout, every step passed
============================================================

Run 49 ran ``make signoff`` on a fresh clone of commit dd6f76d with empty
build and home folders. It took 87.8 minutes and passed all 52 steps. Each
of the four sign-off runs gave SIGNOFF PASS in three modes at SS, TT and FF
with the record check at 16 of 16, and every project check passed on the
same layouts. The four final DEFs equal those of records 45 to 47
(sha256 92418f7a, 052bc706, 7443cd64 and 0bd3ce4a), so the figures of
record 46 stand. Run 47 had failed one step, the low-power build's LEF
comparison, on that build's second layout; its third layout passes the
comparison here with the other three levels in one run.

Commit dd6f76d differs from the layouts' sources only in the bench (record
48) and the documents, so the layouts were rebuilt from unchanged RTL,
constraints and flow.

===================  ============  ==========  =========  ==========  ========
Level                Verdict       Setup (ps)  Hold (ps)  Power (mW)  Record
===================  ============  ==========  =========  ==========  ========
``rlm_top``          SIGNOFF PASS  +28.9       +1.9       65.6        16 of 16
``rlm_top_lp``       SIGNOFF PASS  +24.2       +9.0       33.1        16 of 16
``rlm_top_fast``     SIGNOFF PASS  +24.1       +4.3       34.3        16 of 16
``rlm_top_compact``  SIGNOFF PASS  +29.7       +8.9       33.0        16 of 16
===================  ============  ==========  =========  ==========  ========

The last lines of the run were::

   PASS  compact-m7-tracks
   PASS  capture-cases
   signoff: 52 passed, 0 failed

Steps
=====

The steps took the times below, from ``build/signoff/steps/times.txt``.
The two chains ran side by side, and for their first 20 minutes beside CI.

=====================================================  ==========
Steps                                                  Minutes
=====================================================  ==========
Chain A: release layout, sign-off run, capture         6.4, 28.1, 1.7
Chain A: release checks                                2.0
Chain A: grade layout, sign-off run, capture           5.1, 26.3, 1.4
Chain A: grade checks and LEF                          4.5
Chain B: low-power layout, sign-off run, capture       11.1, 27.4, 1.6
Chain B: low-power checks, gating and hold proofs      4.3
Chain B: compact layout, sign-off run, capture         7.5, 23.6, 1.5
Chain B: compact checks                                5.8
Joint steps: LEF, gate drivers, power splits           1.7
Joint steps: sweep, free M7 tracks, capture cases      3.5
=====================================================  ==========

The bench sweep passed 410 of 410 runs, and its damaged runs failed as
they must. The low-power build's LEF comparison found 279 pins and 32
obstruction statements equal to the release's, and each of the release's,
the grade's and the low-power build's abstracts keeps 965 free M7 tracks
over the die (921 required), the compact derivative's 915 (873 required).
The damaged cases of the capture lists, the M7 count, the power split, the
gate drivers, the clock check and the placement check failed as they must.

CI
==

``.ci/run`` passed all 22 steps on a clean clone of commit dd6f76d with an
empty home folder in 20.3 minutes, beside the first part of this run.

Hand-off views
==============

``make views`` is not a step of ``make signoff``. It was run afterwards in
the same build folder, on the four final layouts, and took 192 seconds.
The view check passed 49 of 49 items on each level (the func and shift
Liberty views at three corners, the capture constraints, the LEF and the
constraints' patterns), and the damaged capture cases of the views failed
as they must. The items that were open before stay open (release 2.6
notes, section 6).
