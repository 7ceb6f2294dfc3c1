.. ----------------------------------------------------------------------------
.. release_2_0.rst : release notes of the RLM block, release 2.0
.. ----------------------------------------------------------------------------

=============================
RLM block release 2.0 notes
=============================

Release 2.0 of the RLM block is the 1.1 GHz speed grade, ``rlm_top_fast``,
from commit 433a46a of this repository. It runs core_clk at 1.1 GHz with the
function of release 1.1, whose RTL it takes unchanged, and drops into the slot
of release 1.0's abstract (RLM block specification, section 16). It is signed
off: ``make signoff`` on a clean checkout of that commit gave SIGNOFF PASS for
release 1.0, release 1.1 and the grade, and every project check passed (run
21). Commit 9dd7f57 is the grade's first build, whose sign-off ended open on
the bench released with 1.1 (runs 15 and 16), and is not a release.

1. Changes at the block's boundary
==================================

No port, pin shape, pin order, layer or outline changed, and the abstract is
the same as release 1.0's (``make fast-lef``). The top sees the changes
below (RLM block integration notes, section 11).

===============================  ==================================================
Item                             Change
===============================  ==================================================
core_clk                         1.1 GHz (909.091 ps), setup uncertainty 27.273 ps
Liberty views, func SDC          from the grade's layout, at the new core period
``TIMEBASE``, ``Gn_BUDGET``      1,100 core cycles per us
Registers, events, identifier    as release 1.1 (``ID`` 0x524C4D02)
Scan chains                      1,053 or 1,054 flops each, patterns to be made
                                 again from the grade's netlist
M7 over the die margins          open in the abstract, as in the views of
                                 releases 1.0 and 1.1 written by this commit
===============================  ==================================================

The abstracts of all three releases now leave M7 open over the west and
east die margins as well as over the two bands, which gives 965 free M7
tracks over the die against the 921 of a third (integration notes,
section 7). This is a change of the views alone, and the layouts are those
of runs 7, 10 and 15.

2. Hand-off
===========

``make views`` writes the grade's views into ``build/fast/views/`` with the
same rules and names as release 1.0's, and checks them (45 items). The
abstract and the pin list are identical to release 1.0's.

3. Verification
===============

The bench released with 1.1 ran only where ring_clk and core_clk stayed
locked in whole picoseconds, and failed 52 of 204 runs of a sweep over
periods and seeds (record 17). It was changed at its causes, with the RTL,
the model and its T312 patch unchanged:

* The core and ring clocks keep their stated periods, and the ring start is
  moved clear of the core edges where the clocks are locked or nearly so.
* The noise run orders each T312 request and its strobe from the clock
  edges that the bench sees, checks the request and strobe latencies
  against seven and eight core cycles, counts requests one cycle before, at
  and after each strobe, and reaches the threshold band in every run.
* A run without reports draws an occasion again rather than leave a
  resource within 0.3 dB of a threshold.
* Assertions are live from the release of the first core reset.

At 1.0 ns no count on any run's summary line fell, and the coverage and
mutant figures of releases 1.0 and 1.1 held or rose (record 17). ``make
bench-sweep`` runs 212 runs over seven core periods, two ring periods,
seeds and start states and passes them all (record 18). ``make
bench-order-damage`` requires the noise run to fail on RTL with the T312
same-cycle order swapped. Both run in ``make signoff``, and short forms in
CI (``make bench-sweep-short``).

No mutant proof uses Yices any more, unlike release 1.1's two. The
induction step of mutants 90 and 108 is split into tasks that z3 decides
one by one (RLM block specification, section 13), and ``make proofs`` takes
about 14 minutes.

4. Sign-off
===========

``make signoff`` builds release 1.0, the ECO of release 1.1 and the grade from
a clean checkout, signs off each under its own configuration, and runs the
project's checks on the three layouts, the bench sweep, the T312 order damage
and the count of free M7 tracks. The grade's layout is that of run 15, and run
20 signed it off with the changed bench. Run 21 did this on a fresh clone of
commit 433a46a with an empty build folder and an empty home folder in 72.6
minutes. All 27 steps passed, the three configurations gave SIGNOFF PASS, and
the three final DEFs are identical to those of runs 7, 10 and 15, so releases
1.0 and 1.1 were built unchanged. CI passed all 16 steps on a clean clone of
the same commit in 21.0 minutes.

5. Figures
==========

The figures below come from the grade's sign-off runs (runs 15 and 20) and
its project checks, beside release 1.1's (run 10). The workload power is the
sign-off command's figure at TT on the bench's workload run, at each
release's own core period, and rests on the stated 2.5 mW for each macro.

=====================================  ===================  ===================
Figure                                 Release 1.1          Release 2.0
=====================================  ===================  ===================
Core clock                             1.0 GHz              1.1 GHz
Setup WNS at SS, TNS                   +25.2 ps, 0          +24.2 ps, 0
Hold, worst (FF, both modes)           +7.7 ps              +8.9 ps
Skew, insertion delay (worst)          41.5 ps, 334.9 ps    37.9 ps, 283.3 ps
Hold cells, SLVT cells                 2.76%, 9.70%         2.91%, 12.92%
Static IR drop (estimate)              1.43% (10.0 mV)      1.62% (11.4 mV)
Workload power (estimate)              65.7 mW              68.5 mW
Line and branch coverage               94.60%, 90.51%       94.71%, 90.71%
Mutants caught, control mutants        28 of 30, 16 of 20   28 of 30, 16 of 20
Global route overflow                  172 (release 1.0)    0
Placed instances                       58,484               60,643
Die area                               19,517.6 um2         19,517.6 um2
=====================================  ===================  ===================

Release 1.1's coverage is that of its changed bench (record 17). The
grade's floorplan removes the global-route overflow of releases 1.0 and 1.1
(runs 12 to 14). The
workload power rises by 2.8 mW (4.3%). Of the grade's 68.5 mW the macros
take 58.0 mW, the stated power and their clock pins, so the rest of the
block draws 10.6 mW.

6. Open items
=============

``signoff/pending`` does not exist. ``tb/pending``, which listed the bench
runs that the bench released with 1.1 could not pass at the grade's period,
was removed with the bench change. The items below are open.

* Mutant 90's proof took 500 to 673 s against the 900 s limit of ``make
  proofs``, and a proof that reaches the limit fails. From release 2.2 a
  pipeline invariant decides it in about a minute.
* From release 2.2 the project's clock check holds the clock pins of clock
  gates and macros to sign-off's 60 ps slew limit for register clock pins.
  The grade's layout (run 15) fails it at two macro read clock pins of
  group 1, ``u_buffer1.g_bank[1]`` at 83.5 ps and ``u_buffer1.g_bank[3]``
  at 71.5 ps at TT. The leaf buffer of bank 1's pin drives about 54 fF from
  some 78 um away. Sign-off passes the layout, which judges only register
  clock pins there, and mending it takes a new grade layout.
* The macros' timing and power figures are estimates, since the macros have
  only a typical view and no power model of their own.
* The Liberty views leave out paths through timing exceptions with
  ``-through`` or ``-to`` (integration notes, section 8).
* The eight ring edges from the first byte of a write to the mailbox
  request are a constant of the bench. The latency check catches a wrong
  value at every period, but the bench does not derive it.

The grade's review adds three software notes, which the integration notes
carry: budgets and the timebase count 1,100 cycles per us, a decision near
a period boundary can be evaluated one period earlier than in release 1.1,
and the identifier does not tell the grades apart.

7. Rebuilding
=============

The grade has its own targets, listed below.

=============================  =============================================
Command                        Result
=============================  =============================================
``make fast-layout``           the grade from synthesis to GDS and SPEF, in
                               ``build/fast``
``make fast-place``            the grade to detailed placement
``make fast-views``            the grade's views alone
``make fast-lef``              the grade's LEF against release 1.0's
``make fast-path-classes``     worst setup slack by class of paths
                               (``FAST_STAGE=place`` or ``final``)
``make fast-congestion-map``   the global route's overflow drawn over the
                               floorplan
``make fast-hold-risks``       the hold reports on the grade's layout
``make m7-tracks``             free M7 tracks over the die in each build's
                               LEF, 921 required
=============================  =============================================
