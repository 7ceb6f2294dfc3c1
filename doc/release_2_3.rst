.. ----------------------------------------------------------------------------
.. release_2_3.rst : release notes of the RLM block, release 2.3
.. ----------------------------------------------------------------------------

===========================
RLM block release 2.3 notes
===========================

Release 2.3 of the RLM block is the 1.1 GHz grade, ``rlm_top_fast``, laid
out on a new base that carries release 2.2's function: the T312 change, the
per-bank macro clock gating and the hold after radio link failure, with
spare cells in the base (RLM block specification, section 19). Each macro
clock pin is driven by its own gate beside it, which closes release 2.0's
clock-pin slew miss in the new base. The miss stays with release 2.0's own
layout, which is rebuilt from its own commit, 433a46a. Release 2.3 is
commit 4d91cc3 of this repository, and ``make signoff`` on a clean checkout of
it gave SIGNOFF PASS for all five configurations (run 34).

1. Changes at the block's boundary
==================================

No port, pin shape, pin order, layer or outline changed, and the abstract
equals release 1.0's. The top and software see the changes below against
release 2.0 (RLM block integration notes, section 14).

===============================  ==================================================
Item                             Change
===============================  ==================================================
Registers                        release 2.2's map, with ``Gn_T310[25]`` hold
                                 enable, ``Gn_STATUS[3]`` hold, ``CLEAR[2]`` and
                                 ``CLEAR[3]`` release
Identifier                       ``ID`` and the node reply read 0x524C4D03
Masks                            all new, since this is a new base with spares
Liberty views                    from the new layout, at the same core period
Scan chains                      1,062 or 1,063 flops each with the spare flops
                                 (run 31), patterns to be made again
Workload power (estimate)        33.9 mW (release 2.0: 68.5 mW)
===============================  ==================================================

The grade and release 2.2 read the same identifier, so the part number
tells them apart. A driver that writes ``Gn_T310[25]`` as 0 never sees a
hold.

2. The change
=============

Release 2.0's layout hangs each macro read pin on the leaf net of the
registers that launch into it, and two read pins of group 1 reach 83.5 ps
and 71.5 ps of slew at TT against the 60 ps of the project's clock check
(run 30). Sign-off, which holds only register clock pins to that limit,
passes it. The layout also draws 68.5 mW on the workload and carries
release 1.1's function. Mending the slew takes a new base, and a new base
takes every change made in RTL since release 1.1.

The grade's source is the patched copy that ``rlm_top_lp-eco`` is proved
against, made by the same rule: the T312 patches, ``lp/cut_points.patch``,
``lp/gating.patch`` and the hold patches, in that order. The frozen RTL
files are unchanged. The layout takes the low-power build's options, so
each macro clock pin is driven by its ICGx8DC beside it, and the base holds
the spare modules of the specification's section 18.5. The level, its
configuration and its build folder stay ``rlm_top_fast``,
``signoff/rlm_top_fast.toml`` and ``build/fast``, and the locked limits gain
the low-power build's workload goal of 45 mW.

The outline is fixed, so synthesis was held to at most about 7,520 um2 of
cells before spares. The first synthesis, with the synthesis script
unchanged, gave 7,459.1 um2 (52,431 cells, 8,431 flops), so no area was
recovered. The first placement added 67 spare modules (938 cells,
97.7 um2) with every row point within 14.4 um of a module, which gives a
utilization of 53.6% against the placement check's 54%, and core setup
stood at +36.1 ps with ideal clocks (run 31).

At the first clock tree the worst macro gate enable had 283.8 ps of setup
at SS, against about 183 ps expected, the macro clock pins reached at most
26.0 ps of slew at TT, and hold at the macro inputs was at least +15.3 ps
(FF) before hold repair, over SS, TT and FF in both modes (run 32). At
sign-off the worst macro clock pin slew is 25.1 ps at TT, and the worst
clock gate pin 50.0 ps (run 33).

3. Verification
===============

The testbench, the reference model and the T312 and hold patches of both
are locked. The bench passes its twelve runs, with the hold runs joined to
three of them, at ``+period_ns=0.909091`` on the patched copy and on the
grade's netlists (run 33). Sign-off's equivalence proves every netlist of
the grade against the patched copy. The mutation check caught 27 of 30
mutants and 16 of 20 control mutants, and ``make proofs-fast`` proves the
survivors unobservable on the patched copy. ``make fast-gate-drivers``
finds every macro clock pin of the final netlist driven by its bank's
gate. The gating proof and the hold proof cover RTL that the grade shares
with release 2.2.

4. Sign-off
===========

``make signoff`` builds release 1.0, the ECO of release 1.1, the low-power
base and its hold ECO, and then the grade, from a clean checkout. It signs
off each under its own configuration and runs the project's checks on the
five layouts, the two power splits, the gating and hold proofs, the bench
sweep and the count of free M7 tracks. Run 33 signed the grade off with
the verdict SIGNOFF PASS at 33.9 mW of workload power against the 45 mW
goal. Run 34 did the whole on a fresh clone of commit 4d91cc3 with empty
build and home folders in 173.1 minutes. All 51 steps passed, the five configurations gave
SIGNOFF PASS, and the final DEFs of releases 1.0 and 1.1, the base and the
ECO are identical to those of runs 7, 10, 28 and 29, and the grade's to
run 33's. CI passed all 21
steps on a clean clone of the same commit in 22.1 minutes, with the grade's
four steps in a lane of their own.

5. Targets and results
======================

The table below sets the grade's targets against release 2.0 (run 15,
with run 30's clock check) and release 2.3 (run 33, unless a cell names
another run).

==============================  ===================  ====================  ====================
Target                          Specification        Release 2.0           Release 2.3
==============================  ===================  ====================  ====================
Core clock                      1.1 GHz              1.1 GHz               1.1 GHz
Setup at SS with OCV            slack >= 0           +24.2 ps, TNS 0       +21.0 ps, TNS 0
Hold at SS, TT, FF, both modes  slack >= 0           +8.9 ps (FF)          +8.7 ps (FF)
Skew within a domain            80 ps                37.9 ps (core, SS)    45.0 ps (core, SS)
Insertion delay                 350 ps               283.3 ps (fe1, SS)    296.6 ps (ring, SS)
Gate and macro clock-pin slew   60 ps at TT          83.5 ps, fails        50.0 ps, macro 25.1
Hold buffers                    < 8% of cell area    2.91%                 2.76%
SLVT share                      <= 32% of cells      12.92%                15.79%
Utilization at the floorplan    <= 54%               53.2%                 53.6% with spares
                                                                           (run 31)
Spare modules, farthest point   15 um                --                    67, 14.4 um (run 31)
Pins, layers, M7 bands          as release 1.0       LEF as release 1.0    LEF as release 1.0
Free M7 tracks over the die     921                  965                   965
Global route overflow           0                    0                     0
Static IR drop                  3% per rail          1.62%                 0.95%
Scan chains, flops each         8, balanced          1,053 or 1,054        1,062 or 1,063
                                                                           (run 31)
Placed instances                about 50,000         60,643                61,260
Decision bound                  <= 19 core cycles    17, asserted          17, asserted
Estimator cycles per grid       <= 272               256                   256
Workload power (estimate)       <= 45 mW             68.5 mW               33.9 mW
Bench at the grade's period     every run passes     12 of 12 (run 20)     12 of 12
==============================  ===================  ====================  ====================

Release 2.0 had no power goal. Its clock-pin slew was first checked in run
30, when the check was added. The workload power is the sign-off command's
figure at TT on the bench's workload run and rests on the stated 2.5 mW
for each macro.

6. Open items
=============

No row stood in ``tb/pending`` or ``signoff/pending`` at the release. The
items below are open.

* Release 2.0's own layout keeps its slew miss at two macro read clock
  pins (83.5 ps and 71.5 ps at TT). Parts from that layout are not changed
  by this release.
* The grade's power rests on the workload's enables, as the low-power
  build's does, and heavier traffic reads higher (RLM block specification,
  section 17.4).
* The change of ``scan_en`` before a capture edge is not timed, for the
  grade's sixteen macro gates as for its register gates.
* The hold proof covers the indication unit with both enables at 0. The
  core bank's enable and release logic rest on the bench and on sign-off's
  equivalence.
* The spare mix and density are derived from two changes, and a later
  change with more flops or delay cells near one place may find too few.
* The macros' timing and power figures are estimates, and the Liberty
  views leave out paths through timing exceptions with ``-through`` or
  ``-to``. The views are written in one session for each mode and corner,
  from constraints without ``set_driving_cell``.
* At SS, which the clock check reports for information, one register
  clock gate in the lanes reaches 61.6 ps of clock-pin slew (50.0 ps at
  TT, against the 60 ps limit there).
* The eight ring edges from the first byte of a write to the mailbox
  request are a constant of the bench. The latency check catches a wrong
  value at every period, but the bench does not derive it.
* The bench switches its assertions off and on for the whole design, which
  holds only while every assertion is on core_clk.
* The sweep runs the RTL only. The netlists run the sign-off bench at the
  grade's period.
* The spares in the grade's base are placed and counted, and no change has
  yet been made on them.

7. Rebuilding
=============

The grade has the targets below. Release 2.0's layout is built by ``make
fast-layout`` on a checkout of commit 433a46a.

=================================  ==========================================
Command                            Result
=================================  ==========================================
``make fast-synth``                the patched copy synthesized at 909.091 ps,
                                   in ``build/fast``
``make fast-place``                the grade to detailed placement, with its
                                   spares
``make fast-layout``               the grade from synthesis to GDS and SPEF
``make fast-check``                the placement check with the spares
                                   (``FAST_STAGE=place`` or ``final``)
``make fast-macro-gates``          the macro gates' enable timing, clock-pin
                                   slew and macro-pin hold at SS, TT and FF in
                                   both modes (``GATE_STAGE=place``, ``cts``
                                   or ``final``)
``make fast-gate-drivers``         every macro clock pin of the final netlist
                                   driven by its bank's gate
``make signoff-fast-power-split``  the grade's sign-off power against the
                                   low-power build's, part by part
``make proofs-fast``               the grade's surviving mutants on the
                                   patched copy
``make ci``                        the grade's lane, ``ci-fast-function``,
                                   ``ci-fast-flow``, ``ci-fast-check`` and
                                   ``ci-fast-early``, beside the others
=================================  ==========================================
