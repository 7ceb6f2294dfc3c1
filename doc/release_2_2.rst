.. ----------------------------------------------------------------------------
.. release_2_2.rst : release notes of the RLM block, release 2.2
.. ----------------------------------------------------------------------------

=============================
RLM block release 2.2 notes
=============================

Release 2.2 of the RLM block is ``rlm_top_lp-eco``: the low-power build laid
out again with spare cells in its base, and on that base the first change
made as a metal-only ECO, a hold of radio link monitoring after a radio
link failure, which software turns on per group (RLM block specification,
section 18). The base is ``rlm_top_lp`` of this release. Release 2.2 is
commit cceb023 of this repository: ``make signoff`` on a clean checkout of
it gave SIGNOFF PASS for all five configurations (run 30). Release 2.1's
layout, which has no spare cells, is rebuilt from its own commit, d5455f2.

1. Changes at the block's boundary
==================================

No port, pin shape, pin order, layer or outline changed, and the abstracts
of the base and of the ECO equal release 1.0's. The top and software see the
changes below (RLM block integration notes, section 13).

===============================  ==================================================
Item                             Change
===============================  ==================================================
Registers                        ``Gn_T310[25]`` hold enable, ``Gn_STATUS[3]``
                                 hold, ``CLEAR[2]`` and ``CLEAR[3]`` release
Identifier                       ``ID`` and the node reply read 0x524C4D03
Masks against release 2.1        all new: the base is a new layout with spares
Masks against the base           M1 to M6 and V1 to V5 only; cells, fill, M7 to
                                 M9 and V6 to V8 unchanged
Scan chains                      1,061 or 1,062 flops each, the 65 spare flops
                                 among them; patterns to be made again
Workload power (estimate)        33.1 mW (release 2.1: 32.9 mW)
===============================  ==================================================

With both hold enables at 0 the block behaves as release 2.1, whatever the
holds hold, apart from the identifier and the new bits. A driver must set
bit 25 of ``Gn_T310`` to use the hold, and a driver of release 2.1, which
writes that bit as 0, keeps release 2.1's behaviour.

2. The change
=============

After a radio link failure TS 38.331 starts re-establishment for the MCG
(section 5.3.7) and the SCG failure information procedure for the SCG
(section 5.7.3), and monitoring of that group does not resume until the
network configures it again. With the hold enabled, a T310 or T312 expiry
sets the group's hold, and from the expiry's own strobe on no IS or OOS
indication of the group is evaluated, so its counters stay at 0 and neither
timer starts, while expiry events and reports continue. ``CLEAR[2]`` and
``CLEAR[3]`` release the holds through registered pulses, an expiry wins
over a release of the same cycle, a hold clears in any cycle in which its
enable is 0, a core reset clears enables and holds, and a front-end reset
leaves them (RLM block interface, sections 6.1, 7.1 and 8).

The change is ``eco/hold_model.patch``, ``eco/hold_rtl.patch`` and
``eco/hold_bench.patch``, applied in that order to the low-power copy. The
locked testbench, reference model and T312 patches are unchanged.

3. Spare cells and the ECO
==========================

The base holds 65 spare modules of 14 LVT cells each (two inverters, NAND2,
NOR2, AOI21, OAI21, two AOI22, a buffer, two hold delay cells, a scan flop,
TIEHI and TIELO), 910 cells on a 20 um grid with the pitch halved over the
south band of the core bank, ring node and indication units; every point of
the rows lies within 14.4 um of a module (record 27). The spares are locked,
tied and dont_touch, and each spare flop is on an ungated leaf of its domain
and on a scan chain. ``lp/cut_points.patch`` keeps the nets that the change
cuts or reads by name, without changing a function.

The ECO (``flow/eco_hold.tcl``) maps the change at its cut points onto the
spare types, binds each gate to a free spare near its pins, moves the loads
of each cut net to its replacement, and routes only the changed nets, below
M7. It used 49 spares from 12 modules, added, removed, moved and resized no
cell, rerouted 84 nets and needed no hold delay cell (record 29).

4. Verification
===============

The locked bench passes its runs on the patched RTL with only the
identifier's expected value changed, and the bench patch, written from the
interface by another author than the RTL's, adds the runs ``hold_expiry``,
``hold_release`` and ``hold_reset`` (joined to three existing entries, since
a design holds at most twelve runs). The bench runs on the ECO's netlists in
sign-off. ``make hold-proof`` proves the patched indication unit equal to
release 2.1's with both enables at 0 from any hold value, and is refuted on
a wrong mask and on a hold kept without its enable. The new level's mutants
gave the low-power build's seven survivors, which ``make proofs-lp-eco``
proves unobservable on the patched copy. Sign-off's equivalence proves the
ECO's netlist against the resynthesized patched RTL.

5. Sign-off
===========

``make signoff`` builds releases 1.0 and 1.1, the grade, the low-power base
and its ECO from a clean checkout, signs off each under its own
configuration and runs the project's checks. Run 28 signed off the base
(SIGNOFF PASS) and run 29 the ECO (SIGNOFF PASS, no cell added, removed or
moved, 84 nets rerouted). Run 30 did the whole on a fresh clone of commit
cceb023 with empty build and home folders in 134.6 minutes: release 1.0,
release 1.1, the grade, the base and the ECO each gave SIGNOFF PASS, and
the five final DEFs are identical to those of runs 7, 10, 15, 28 and 29.
48 of 49 steps passed; the one that failed is the project's clock check on
the grade's held layout (section 7). CI passed all 21 steps on a clean
clone of the same commit in 23.4 minutes.

6. Figures
==========

The figures below come from the sign-off of the base (run 28) and of the
ECO (run 29) and their project checks, beside release 2.1's (run 25).

=====================================  ===================  ===================
Figure                                 Release 2.1          Release 2.2 (ECO)
=====================================  ===================  ===================
Core clock                             1.0 GHz              1.0 GHz
Setup WNS at SS, TNS                   +30.7 ps, 0          +27.5 ps, 0
Hold, worst (all modes and corners)    +8.9 ps              +7.9 ps
Skew, insertion delay (worst, SS)      63.7 ps, 313.4 ps    33.1 ps, 279.5 ps
Hold cells, SLVT cells                 2.83%, 7.99%         2.66%, 7.48%
Static IR drop (estimate)              0.76%                0.74%
Workload power (estimate)              32.9 mW              33.1 mW
Mutants caught, control mutants        27 of 30, 16 of 20   27 of 30, 16 of 20
Global route overflow                  0                    0
Placed instances                       58,716               58,956
Spare cells (used)                     none                 910 (49)
Free M7 tracks                         965                  965
=====================================  ===================  ===================

7. Open items
=============

``tb/pending`` and ``signoff/pending`` do not exist. The items below are
open, besides those of release 2.1 that concern the low-power build.

* The 1.1 GHz grade's layout, held to run 15's DEF, fails the project's
  new clock-pin slew check at two macro read clock pins (83.5 ps and
  71.5 ps at TT against 60 ps); sign-off holds only register clock pins to
  that limit and passes it. Mending it takes a new grade layout.
* The hold proof covers the indication unit with both enables at 0; the
  core bank's enable and release logic and the ECO's netlist rest on the
  bench and on sign-off's equivalence.
* A ``CLEAR`` write cut by a ring reset may or may not release a hold (RLM
  block interface, section 7.1); the bench takes either outcome.
* The spare mix and density are derived from two changes; a later change
  with more flops or delay cells near one place may find too few.

8. Rebuilding
=============

=============================  =============================================
Command                        Result
=============================  =============================================
``make lp-layout``             the base with its spares, in ``build/lp``
``make lp-eco``                the ECO on the base's final database, in
                               ``build/lp_eco`` (``lp-eco-cut`` for the
                               change mapped onto the spare types)
``make lp-eco-views``          the ECO's views, checked
``make hold-proof``            the hold's equality with release 2.1 with the
                               enables at 0, and its damaged runs
``make proofs-lp-eco``         the new level's survivors on the patched copy
=============================  =============================================
