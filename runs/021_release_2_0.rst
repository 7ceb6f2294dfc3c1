.. ----------------------------------------------------------------------------
.. 021_release_2_0.rst : clean-checkout sign-off of release 2.0
.. ----------------------------------------------------------------------------

==============================================
Run 21: clean-checkout sign-off of release 2.0
==============================================

``make signoff`` ran on a fresh clone of commit 433a46a, with an empty
build folder and an empty home folder, on eight threads. It rebuilt release
1.0 from the RTL and signed it off, made the T312 ECO on its final database
and signed that off, built the 1.1 GHz grade from synthesis and signed it
off, ran the project's checks on the three layouts, the bench sweep with
the T312 order damage, and the count of free M7 tracks in the three
abstracts. It took 72.6 minutes, beside a CI run on another clone, and
printed the lines below.

.. code-block:: text

   PASS  layout            PASS  eco-layout        PASS  fast-layout
   PASS  run               PASS  eco-run           PASS  fast-run
   PASS  check             PASS  eco-check         PASS  fast-check
   PASS  scan              PASS  eco-scan          PASS  fast-lef
   PASS  xreset            PASS  eco-xreset        PASS  fast-scan
   PASS  exceptions        PASS  eco-exceptions    PASS  fast-xreset
   PASS  clocks            PASS  eco-clocks        PASS  fast-exceptions
   PASS  cells             PASS  eco-cells         PASS  fast-clocks
                                                   PASS  fast-cells
   PASS  sweep             PASS  m7-tracks
   signoff: 27 passed, 0 failed

   SIGNOFF PASS rlm_top: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS rlm_top-eco: 29 passed; not applicable: lock, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS rlm_top_fast: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

Every configuration's ``record`` check passed (16 of 16 figures within 2%
of ``runs/signoff.csv``). The three final DEFs are identical to those of
runs 7, 10 and 15 (sha256 ``f75badbf43cc86d7``, ``849084f1118c8136`` and
``ad13715c136291ea``), so every layout figure of those runs holds here,
and releases 1.0 and 1.1 were built unchanged. The sweep passed its 212
runs, the noise run failed on the damaged RTL with ``group 1 unexpected
event 1000007d`` and passed on the patched RTL at each of its three
periods, and each of the three abstracts gave 965 free M7 tracks, where
the case with the margins blocked gave 897 and failed. The grade's LEF
equals release 1.0's (279 pins, 32 obstruction statements). Commit 433a46a
is therefore release 2.0.

The steps took the times below, read from the end times of the step logs.

=========================================  ==========
Step                                       Minutes
=========================================  ==========
Release 1.0 layout, synthesis to GDS       3.3
Release 1.0 sign-off run                   16.5
Release 1.0 project checks                 2.3
ECO sources, synthesis and layout          2.2
ECO sign-off run                           20.7
ECO project checks                         2.3
Grade layout, synthesis to GDS             4.1
Grade sign-off run                         16.7
Grade project checks and LEF comparison    2.9
Bench sweep and T312 order damage          1.3
Release 1.1's abstract, free M7 tracks     0.4
=========================================  ==========

The lock check has nothing to compare in a clone outside the project's
working folder, so it counts as not applicable there. It passed in the
working folder (``signoff lock``) and in run 20. CI (``.ci/run``) passed
all 16 steps on a clean clone of commit 433a46a with an empty home folder
in 21.0 minutes, alongside this run.
