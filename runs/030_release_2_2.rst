.. ----------------------------------------------------------------------------
.. 030_release_2_2.rst : clean-checkout sign-off of release 2.2
.. ----------------------------------------------------------------------------

==============================================
Run 30: clean-checkout sign-off of release 2.2
==============================================

``make signoff`` ran on a fresh clone of commit cceb023, with an empty
build folder and an empty home folder, on eight threads. It rebuilt release
1.0, the T312 ECO of release 1.1, the 1.1 GHz grade, the low-power base with
its spares and the hold ECO on it, signed each off, and ran the project's
checks on the five layouts, the power split, the gating proof, the hold
proof, the bench sweep with the T312 order damage and the count of free M7
tracks. It took 134.6 minutes and printed the lines below.

.. code-block:: text

   PASS  layout        PASS  eco-layout      PASS  fast-layout      PASS  lp-layout
   PASS  run           PASS  eco-run         PASS  fast-run         PASS  lp-run
   PASS  check         PASS  eco-check       PASS  fast-check       PASS  lp-check
   PASS  scan          PASS  eco-scan        PASS  fast-lef         PASS  lp-lef
   PASS  xreset        PASS  eco-xreset      PASS  fast-scan        PASS  lp-gate-drivers
   PASS  exceptions    PASS  eco-exceptions  PASS  fast-xreset      PASS  lp-scan
   PASS  clocks        PASS  eco-clocks      PASS  fast-exceptions  PASS  lp-xreset
   PASS  cells         PASS  eco-cells       FAIL  fast-clocks      PASS  lp-exceptions
                                             PASS  fast-cells       PASS  lp-clocks
                                                                    PASS  lp-clocks-damaged
                                                                    PASS  lp-cells
   PASS  lp-eco-layout      PASS  lp-eco-exceptions  PASS  power-split
   PASS  lp-eco-run         PASS  lp-eco-clocks      PASS  gating-proof
   PASS  lp-eco-check       PASS  lp-eco-cells       PASS  hold-proof
   PASS  lp-eco-scan                                 PASS  sweep
   PASS  lp-eco-xreset                               PASS  m7-tracks
   signoff: 48 passed, 1 failed

   SIGNOFF PASS rlm_top: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS rlm_top-eco: 29 passed; not applicable: lock, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS rlm_top_fast: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS rlm_top_lp: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS rlm_top_lp-eco: 29 passed; not applicable: lock, antenna,
   rebuilt, levels, faults

All five configurations gave SIGNOFF PASS, and every configuration's
``record`` check passed against ``runs/signoff.csv``. The one failed step
is the project's clock check on the 1.1 GHz grade, which from this release
holds macro and clock gate clock pins to 60 ps at TT:

::

   FAIL  tt func macro slew     worst 83.5 ps at u_buffer1.g_bank[1].u_bank.u_macro/rclk (limit 60), 2 of 16 pins over
   FAIL  tt shift macro slew    worst 83.5 ps at u_buffer1.g_bank[1].u_bank.u_macro/rclk (limit 60), 2 of 16 pins over

The grade's layout is held to run 15's DEF by this release, and it is
unchanged, so the miss stands until a new grade layout; it is listed in
release 2.0's and 2.2's notes. Every other project check passed on every
layout. The five final DEFs are those below.

===============  ====================  ================
Build            Final DEF, sha256     Same as
===============  ====================  ================
release 1.0      ``f75badbf43cc86d7``  run 7
release 1.1      ``849084f1118c8136``  run 10
1.1 GHz grade    ``ad13715c136291ea``  run 15
low-power base   ``9ecaec1c3207c821``  run 28
hold ECO         ``04588abf5958ae77``  run 29
===============  ====================  ================

Releases 1.0, 1.1 and 2.0 were therefore built unchanged by the flow that
now places spares in the low-power build, and the base and the ECO repeat
exactly. The power split passed after its nine damaged inputs failed, the
gating proof and the hold proof passed and were refuted on their damaged
units, the sweep passed its 242 runs, and each of the four abstracts that
the count reads gave 965 free M7 tracks, where the case with the margins
blocked gave 897 and failed.

The steps took the times below, read from the end times of the step logs.
The first line also holds the clone and the make start.

=========================================  ==========
Step                                       Minutes
=========================================  ==========
Release 1.0 layout, synthesis to GDS       3.9
Release 1.0 sign-off run                   20.2
Release 1.0 project checks                 2.3
ECO sources, synthesis and layout          2.4
ECO sign-off run                           17.8
ECO project checks                         2.1
Grade layout, synthesis to GDS             3.8
Grade sign-off run                         18.6
Grade project checks and LEF comparison    3.1
Low-power base layout, synthesis to GDS    4.1
Low-power base sign-off run                18.3
Low-power base project checks              4.7
Power split and gating proof               1.2
Hold ECO, its synthesis and cut logic      1.0
Hold ECO sign-off run                      23.4
Hold ECO project checks                    3.2
Hold proof, bench sweep, free M7 tracks    2.7
=========================================  ==========

The lock check has nothing to compare in a clone outside the project's
working folder, so it counts as not applicable there; it passed in the
working folder. CI (``.ci/run``) passed all 21 steps on a clean clone of
commit cceb023 with an empty home folder in 23.4 minutes, with the
low-power build's five steps, the hold ECO's lock, design and bench among
them, in a lane beside the others, while this run went on beside it. The
commits after cceb023 change the mutant proofs, which ``make signoff`` does
not run, comments of the Makefile and of ``flow/spares.tcl``, and
documents.
