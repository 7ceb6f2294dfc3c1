.. ----------------------------------------------------------------------------
.. release_2_1.rst : release notes of the RLM block, release 2.1
.. ----------------------------------------------------------------------------

=============================
RLM block release 2.1 notes
=============================

Release 2.1 of the RLM block is the low-power build, ``rlm_top_lp``, from
commit d5455f2 of this repository. It runs core_clk at 1.0 GHz with the
function of release 1.1, gates the clock of each pilot buffer macro per
bank, and drops into the slot of release 1.0's abstract (RLM block
specification, section 17). Its workload power is 32.9 mW against release
1.1's 65.7 mW, both estimates. It is signed off: ``make signoff`` on a clean
checkout of that commit gave SIGNOFF PASS for release 1.0, release 1.1, the
grade and the low-power build, and every project check passed (run 26).

1. Changes at the block's boundary
==================================

No port, pin shape, pin order, layer or outline changed, and the abstract is
the same as release 1.0's (``make lp-lef``). The top sees the changes below
(RLM block integration notes, section 12).

===============================  ==================================================
Item                             Change
===============================  ==================================================
core_clk                         1.0 GHz, as release 1.1
Liberty views, SDC               from the build's own layout, release 1.0's
                                 constraints
Registers, events, identifier    as release 1.1 (``ID`` 0x524C4D02)
Scan chains                      1,053 or 1,054 flops each, patterns to be made
                                 again from the build's netlist
scan_en loads                    sixteen more, the macro gates' test enables
Workload power (estimate)        32.9 mW (release 1.1: 65.7 mW)
===============================  ==================================================

The RLM block interface does not change. In shift mode the macro gates are
open, and the macros see every scan_clk edge as in release 1.1.

2. The change
=============

Release 1.1's macros were clocked on every edge, and their Liberty view
charges 1.345 pJ for every rising and falling edge of ``rclk`` and ``wclk``
whatever the enables. The sixteen macro clock pins drew 34.744 mW of release
1.1's 65.702 mW (record 22). Each bank wrapper now gates the macro's write
clock with its write enable and its read clock with its read enable, through
the clock gate wrapper with a strong gate cell (ICGx8DC) beside the macro's
clock pin. A gated macro sees exactly the edges at which it writes or reads,
and holds its contents and read data at the others, so no port or register
sees a difference.

The gating is a patch of its own (``lp/gating.patch``), applied to release
1.1's patched copy of the sources. No frozen file changed, and releases 1.0,
1.1 and 2.0 build as before. The build is laid out anew, not as an ECO, with
the grade's floorplan options. The clock tree step gives each macro gate the
place of the leaf buffer of the macro's launching registers, below a buffer of
the gates' own at the level of that leaf's feed, so the gate adds no stage
(record 24). The route stage of the build repairs slew once more after its
hold repair (record 25).

3. Hand-off
===========

``make views`` writes the build's views into ``build/lp/views/`` with the
same rules and names as release 1.0's, and checks them (45 items). The
abstract and the pin list are identical to release 1.0's, with 965 free M7
tracks over the die.

4. Verification
===============

The locked testbench passes its twelve runs on the gated RTL and on the
build's netlists. ``make gating-proof`` proves the gated pilot buffer
equal to release 1.1's at its ports and macro pins, with both clocks,
resets and ``scan_en`` free, and is refuted on a gate opened by the wrong
enable. The bench sweep runs the build's noise and stall runs at 1.0 ns and
its random-start runs (30 runs). The mutation check caught 27 of 30
mutants, and ``make proofs-lp`` proves the survivors unobservable on the
gated copy, mutant 14 with ``scan_en`` low. Every netlist of the build is
equivalent to the gated RTL, and every macro clock pin of the final netlist
is driven by its bank's gate.

5. Sign-off
===========

``make signoff`` builds release 1.0, the ECO of release 1.1, the grade and
the low-power build from a clean checkout, signs off each under its own
configuration, and runs the project's checks on the four layouts, the power
split, the gating proof, the bench sweep and the count of free M7 tracks.
Run 26 did this on a fresh clone of commit d5455f2 with an empty build
folder and an empty home folder in 103.7 minutes. All 39 steps passed, the
four configurations gave SIGNOFF PASS, and the four final DEFs are identical
to those of runs 7, 10, 15 and 25. Run 25 had signed the build's layout off
first, with SIGNOFF PASS at 32.922 mW on the workload against 65.702 mW for
release 1.1. CI passed all 20 steps on a clean clone of commit 8df273e in
22.4 minutes, with the build's four steps run beside the others.

6. Figures
==========

The figures below come from the build's sign-off (run 25) and its project
checks, beside release 1.1's. The workload power is the sign-off command's
figure at TT on the bench's workload run and rests on the stated 2.5 mW for
each macro.

=====================================  ===================  ===================
Figure                                 Release 1.1          Release 2.1
=====================================  ===================  ===================
Core clock                             1.0 GHz              1.0 GHz
Setup WNS at SS, TNS                   +25.2 ps, 0          +30.7 ps, 0
Hold, worst (all modes and corners)    +7.7 ps              +8.9 ps
Skew, insertion delay (worst, SS)      41.5 ps, 334.9 ps    63.7 ps, 313.4 ps
Hold cells, SLVT cells                 2.76%, 9.70%         2.83%, 7.99%
Static IR drop (estimate)              1.43% (10.0 mV)      0.76% (5.3 mV)
Workload power (estimate)              65.7 mW              32.9 mW
Line and branch coverage               94.60%, 90.51%       94.60%, 90.51%
Mutants caught, control mutants        28 of 30, 16 of 20   27 of 30, 16 of 20
Global route overflow                  172 (release 1.0)    0
Placed instances                       58,484               58,716
Die area                               19,517.6 um2         19,517.6 um2
=====================================  ===================  ===================

Of the build's 32.9 mW the macros take 23.2 mW, 20.0 mW of it their stated
power and 2.1 mW their gated clock pins. The workload reads a macro in
about 5% of core cycles. With both streams and the estimator busy in every
cycle the build would draw about 39.5 mW.

7. Open items
=============

``tb/pending`` and ``signoff/pending`` do not exist. The items below are
open.

* Mutant 14's proof holds ``scan_en`` low. In shift every edge passes the
  gate and the mutated macro writes at each, into contents that no function
  defines after a shift.
* The gating proof rests on latch models of the gate cells and a macro
  stand-in that keeps one watched row.
* The change of ``scan_en`` before a capture edge is not timed, for the
  macro gates as for the register gates.
* The macro read pins set both ends of core_clk's skew, 63.7 ps at SS
  against the 80 ps limit, and the worst clock-pin slew of a register gate
  is 59.6 ps at TT, at a gate whose net also feeds two macro gate buffers.
  Sign-off holds only register clock pins to 60 ps (record 25).
* The macros' timing and power figures are estimates, and the Liberty views
  leave out paths through timing exceptions with ``-through`` or ``-to``.
* Mutant 90's proof took 694 s on the gated copy against the 900 s limit
  of ``make proofs-lp`` (500 to 673 s in ``make proofs``).

8. Rebuilding
=============

The build has its own targets, listed below.

=============================  =============================================
Command                        Result
=============================  =============================================
``make lp-layout``             the build from synthesis to GDS and SPEF, in
                               ``build/lp`` (``lp-place`` and ``lp-cts`` for
                               its stages)
``make lp-macro-gates``        the macro gates' enable timing, clock
                               arrivals, slew and macro-pin hold, one
                               session a corner and mode
                               (``GATE_STAGE=place``, ``cts`` or ``final``)
``make lp-gate-drivers``       every macro clock pin of the final netlist
                               driven by its bank's gate
``make power-split``           release 1.1's workload power against the
                               build's, part by part
=============================  =============================================
