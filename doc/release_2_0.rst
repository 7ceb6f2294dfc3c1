.. ----------------------------------------------------------------------------
.. release_2_0.rst : release notes of the RLM block, release 2.0
.. ----------------------------------------------------------------------------

=============================
RLM block release 2.0 notes
=============================

Release 2.0 of the RLM block is the 1.1 GHz speed grade, ``rlm_top_fast``,
from commit 9dd7f57 of this repository. It runs core_clk at 1.1 GHz with the
function of release 1.1 and drops into the slot of release 1.0's abstract
(RLM block specification, section 16). Release 2.0 is not signed off: its
sign-off run ends OPEN, because two runs of the locked testbench fail at the
grade's core period for reasons of the bench (section 5). Releases 1.0 and
1.1 are unchanged, and ``make signoff`` still builds and signs them off.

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
===============================  ==================================================

2. Hand-off
===========

``make views`` writes the grade's views into ``build/fast/views/`` with the
same rules and names as release 1.0's, and checks them (45 items). The
abstract and the pin list are identical to release 1.0's.

3. Sign-off
===========

``make signoff`` builds release 1.0, the ECO of release 1.1 and the grade
from a clean checkout and signs off each under its own configuration, the
grade under ``signoff/rlm_top_fast.toml``. Run 16 did this on a fresh clone
of commit 9dd7f57 with an empty build folder and an empty home folder in
69.9 minutes. Releases 1.0 and 1.1 gave SIGNOFF PASS and the grade SIGNOFF
OPEN, on the items of section 5 alone, and every project check passed on
the three layouts: placement, the LEF comparison with release 1.0, the scan
shift through all eight chains, the four-state reset simulation, the shift
exception proof, the clock check and the cell check. The three layouts came
out identical to those of runs 7, 10 and 15. CI passed all 15 steps on a
clean clone of the same commit in 18.2 minutes.

4. Figures
==========

The figures below come from the grade's sign-off run (run 15) and its
project checks, beside release 1.1's (run 10). The workload power is the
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
Global route overflow                  172 (release 1.0)    0
Placed instances                       58,484               60,643
Die area                               19,517.6 um2         19,517.6 um2
=====================================  ===================  ===================

The workload power rises by 2.8 mW (4.3%). Of the grade's 68.5 mW the
macros take 57.9 mW, the stated power and their clock pins, so the rest of
the block draws 10.6 mW.

5. Open items
=============

The grade's sign-off ends OPEN on the items in ``tb/pending``, which have
two causes:

* The bench's noise run fails at 0.909091 ns. It aims T312 requests at core
  cycles around a strobe and times events to 10 ps, taking ring_clk and
  core_clk as locked, but its 1 ps time precision runs the core clock at
  0.910 ns, which drifts 10 ps a ring cycle against the aim (run 15).
* The bench's stall run fails with seed 1 at this clock ratio, where its
  random stimulus puts a resource within 0.3 dB of a threshold that the
  bench cannot judge.
* Coverage, mutants and the runs on the synthesized and final netlists need
  every bench run to pass and fail with the two above. Release 1.1's
  configuration passes them on the same RTL at 1.0 GHz.

The bench is locked for the grade, so these items stay open. The other
items of release 1.1 stand, except that the proofs of mutants 90 and 108 no
longer use Yices: each is split into tasks that z3 decides, and ``make
proofs`` passes all six (specification, section 13). The random-start run
of the bench still uses seed 7 alone, since the estimator's assertion
``a_grant_when_idle`` can fire at the first edge of some random start
states, and the bench is locked. The grade's review adds three software notes,
which the integration notes carry: budgets and the timebase count
1,100 cycles per us, a decision near a period boundary can be evaluated one
period earlier than in release 1.1, and the identifier does not tell the
grades apart.
