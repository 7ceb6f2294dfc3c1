.. ----------------------------------------------------------------------------
.. 009_release_1_0.rst : clean-checkout sign-off of release 1.0
.. ----------------------------------------------------------------------------

==============================================
Run 9: clean-checkout sign-off of release 1.0
==============================================

Release 1.0 is commit fd084cc. ``make signoff`` ran on a fresh clone of that
commit, with an empty build folder and an empty home folder, on eight
threads. It took 20.5 minutes, synthesis included, and printed the lines
below.

.. code-block:: text

   PASS  layout
   PASS  run
   PASS  check
   PASS  scan
   PASS  xreset
   PASS  exceptions
   PASS  clocks
   PASS  cells
   signoff: 8 passed, 0 failed

   SIGNOFF PASS rlm_top: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the project's
working folder, so it counts as not applicable there. It passed in run 7.
The record check compared the run's figures with ``runs/signoff.csv`` and
passed all 16 items.

The final DEF and SPEF are identical to run 7's (sha256 ``f75badbf43cc86d7``
and ``2bc3779b1ad4e711``), so every figure of run 7 and record 8 holds for
the release. The main figures are listed below.

=====================================  =============================
Figure                                 Run 9
=====================================  =============================
Setup WNS at SS                        +25.2 ps, TNS 0
Hold, worst (FF, both modes)           +7.7 ps
Skew, insertion delay (worst)          41.3 ps, 334.9 ps
Hold cells, SLVT cells                 2.77%, 9.67%
Static IR drop (estimate)              1.43% (10.0 mV)
Workload power (estimate)              65.7 mW
Die                                    176.742 x 110.43 um
Placed and synthesized cells           57,976 and 50,540
Wire length                            356,325 um
Group registers outside their block    0
=====================================  =============================

``make views`` then ran in the same clone in 0.9 minutes and its check passed
45 items. Its Liberty views and capture-mask list are identical to those that
the integration notes quote from run 7. CI (``.ci/run``) passed all 10 steps
on another clean clone of fd084cc with an empty home folder in 11.4 minutes.
