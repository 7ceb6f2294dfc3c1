.. ----------------------------------------------------------------------------
.. 016_fast_first_build.rst : first clean-checkout build of the 1.1 GHz grade
.. ----------------------------------------------------------------------------

=======================================================
Run 16: first clean-checkout build of the 1.1 GHz grade
=======================================================

``make signoff`` ran on a fresh clone of commit 9dd7f57, with an empty
build folder and an empty home folder, on eight threads. It rebuilt release
1.0 from the RTL and signed it off, made the T312 ECO on its final database
and signed that off, then built the 1.1 GHz grade from synthesis and signed
it off, and ran the project's checks on the three layouts. It took
69.9 minutes and printed the lines below.

.. code-block:: text

   PASS  layout
   PASS  run
   PASS  check
   PASS  scan
   PASS  xreset
   PASS  exceptions
   PASS  clocks
   PASS  cells
   PASS  eco-layout
   PASS  eco-run
   PASS  eco-check
   PASS  eco-scan
   PASS  eco-xreset
   PASS  eco-exceptions
   PASS  eco-clocks
   PASS  eco-cells
   PASS  fast-layout
   FAIL  fast-run (log build/signoff/steps/fast-run.log)
   PASS  fast-check
   PASS  fast-lef
   PASS  fast-scan
   PASS  fast-xreset
   PASS  fast-exceptions
   PASS  fast-clocks
   PASS  fast-cells
   signoff: 24 passed, 1 failed

   SIGNOFF PASS rlm_top: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS rlm_top-eco: 29 passed; not applicable: lock, antenna,
   rebuilt, levels, faults
   SIGNOFF OPEN rlm_top_fast (not signed off): 24 passed; open: bench,
   coverage, mutants, gatesim; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

The grade's step fails because its verdict is SIGNOFF OPEN, on the bench
runs of ``tb/pending`` and the checks that need them (record 15), and the
step passes only on SIGNOFF PASS. Every other check of the grade passed,
its ``record`` check among them (16 figures equal to ``runs/signoff.csv``).
Releases 1.0 and 1.1 stay signed off. The three final DEFs are identical to
those of runs 7, 10 and 15 (sha256 ``f75badbf43cc86d7``,
``849084f1118c8136`` and ``ad13715c136291ea``), so every figure of those
runs holds here. The steps took the times below, read from the end times of
the step logs.

=========================================  ==========
Step                                       Minutes
=========================================  ==========
Release 1.0 layout, synthesis to GDS       3.9
Release 1.0 sign-off run                   18.2
Release 1.0 project checks                 2.6
ECO sources, synthesis and layout          2.4
ECO sign-off run                           18.5
ECO project checks                         2.2
Grade layout, synthesis to GDS             3.4
Grade sign-off run                         16.2
Grade project checks and LEF comparison    2.5
=========================================  ==========

The lock check has nothing to compare in a clone outside the project's
working folder, so it counts as not applicable there. It passed in the
working folder (``signoff lock``) and in run 15's recording run. CI
(``.ci/run``) passed all 15 steps on a clean clone of commit 9dd7f57 with an
empty home folder in 18.2 minutes, and again on commit aec817f in
16.3 minutes.

``make proofs`` passed all six proofs on a clean clone of commit cb02c45 in
13.7 minutes, and its ``--damaged`` run failed as it must. That commit
changes only the proofs and documents after commit 9dd7f57.

Commit 9dd7f57 is therefore the grade's first build, with its sign-off
open on the bench items alone. It is not a release.
