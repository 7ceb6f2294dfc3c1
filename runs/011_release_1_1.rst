.. ----------------------------------------------------------------------------
.. 011_release_1_1.rst : clean-checkout sign-off of release 1.1
.. ----------------------------------------------------------------------------

==============================================
Run 11: clean-checkout sign-off of release 1.1
==============================================

Release 1.1 is commit 404b2de. ``make signoff`` ran on a fresh clone of that
commit, with an empty build folder and an empty home folder, on eight
threads. It rebuilt release 1.0 from the RTL, signed it off, made the T312
ECO on its final database and signed the ECO layout off, and took
57.5 minutes. It printed the lines below.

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
   signoff: 16 passed, 0 failed

   SIGNOFF PASS rlm_top: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS rlm_top-eco: 29 passed; not applicable: lock, antenna,
   rebuilt, levels, faults

The final DEF of release 1.0 is identical to run 7's (sha256
``f75badbf43cc86d7``), and the ECO's final DEF is identical to run 10's
(md5 ``d675597780d7f41f``), so every figure of runs 7 and 10 holds for the
release. The steps took the times below, read from the step logs.

=========================================  ==========
Step                                       Minutes
=========================================  ==========
Release 1.0 layout, synthesis to GDS       4.6
Release 1.0 sign-off run                   21.9
Release 1.0 project checks                 3.1
ECO sources, synthesis and layout          3.0
ECO sign-off run                           22.3
ECO project checks                         2.7
=========================================  ==========

The lock check has nothing to compare in a clone outside the project's
working folder, so it counts as not applicable there in both runs. It passed
in run 10's recording run. CI (``.ci/run``) passed all 11 steps on a clean
clone of commit 404b2de with an empty home folder in 15.9 minutes.
