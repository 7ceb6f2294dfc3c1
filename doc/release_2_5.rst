.. ----------------------------------------------------------------------------
.. release_2_5.rst : release notes of the RLM block, release 2.5
.. ----------------------------------------------------------------------------

===========================
RLM block release 2.5 notes
===========================

Release 2.5 of the RLM block times a capture cycle in every build. The
third mode, ``capture`` (test_mode 1, scan_en 0), is signed off at SS, TT and
FF beside func and shift in all six configurations (RLM block
specification, section 21). The compact derivative, the one base that can
still change, is laid out again with the capture mode in its repairs, and
the five fixed layouts keep their DEFs and mask only the flops whose
capture fails there. ATPG's mask lists, 1,311 to 1,335 flops a build,
fall to at most 8. Release 2.5 is commit 359bada of this repository, and
``make signoff`` on a clean checkout of it passed all 70 steps with SIGNOFF
PASS for all six configurations in three modes in 118.4 minutes (run 43).

1. Changes at the block's boundary
==================================

The top and the tester see the changes below (RLM block integration notes,
section 4).

===============================  ==================================================
Item                             Change
===============================  ==================================================
Capture mode                     timed at SS, TT and FF in every build, with its
                                 own SDC among the hand-off views
scan_en in a capture cycle       settles 0.3 to 8.5 ns after the mean arrival of
                                 scan_clk (the grade 7.5 ns), a window at the
                                 port of 0.6 to 7.6 ns for every build and corner
Functional ports in capture      applied 1.0 to 5.0 ns after a scan_clk edge,
                                 strobed 5.0 ns before the next
Capture masks                    release 1.0 and 1.1: 8 flops, the grade: 3, the
                                 low-power base, its hold ECO and the compact
                                 derivative: none
Compact derivative               new masks, Liberty views and SPEF from its new
                                 layout, the same outline, pins and function
Other builds                     DEFs, GDS and Liberty views unchanged
===============================  ==================================================

2. The capture mode
===================

In a capture cycle scan_clk clocks all four trees through the clock muxes
and every flop captures its D input. The constraints
(``constraints/rlm_top_capture.sdc``) hold test_mode at 1 and the functional
clock ports at 0 by case analysis, run scan_clk at 100 MHz with 300 ps of
setup and 10 ps of hold uncertainty, and time scan_en as an input, so that
sign-off times its tree to every SE and TE pin and both inputs of every
scan flop's mux. Every functional port, the resets among them, keeps its
hold check against the tester's times, and the crossing entries that
describe func name that mode.

The scan_en budget counts from the mean arrival: a late edge of 8.5 ns and an
early edge of 0.3 ns. The grade's layout is fixed, and its scan_en tree,
strung through up to 14 stages by its setup repair, missed setup by 736 ps
at 8.5 ns (run 40), so its late edge is 7.5 ns
(``constraints/rlm_top_fast_capture.sdc``).

3. The fixed layouts
====================

Run 40 timed the six signed-off layouts in the new mode before any flow
change. Only synchronizer first stages failed hold, where the capturing
tree's mean latency under scan_clk lay after the launching one's, up to
-25.7 ps at FF in release 1.0. No held-data capture, port or macro pin
failed. Release 1.0, its ECO, the low-power base, its hold ECO and the grade
take no repair. ``scripts/gen_capture_exceptions.py`` wrote each one's hold
exceptions from the analysis into ``constraints/capture``, at exactly the
failing captures, and ``make signoff`` writes them again from each rebuilt
layout and compares. The low-power base and its hold ECO have no failing
capture, so the hold ECO uses no spare for capture and its change is as in
release 2.2.

4. The compact derivative
=========================

The option ``capture`` puts the capture scenes into the derivative's
repairs after the clock tree and on the global routes (run 41). Its
capture setup at SS went from -233.8 ps to +546.1 ps and its capture hold at
FF from -7.0 ps to +8.9 ps, with no exception and an empty mask list. Global
routing ended with no overflow, as in run 38, and the hold cells take 2.89%
of cell area against 3.08%. It signed off in three modes with +25.9 ps of
setup, +8.9 ps of hold and 33.080 mW (run 42).

5. Changes in the flow and checks
=================================

* ``make capture-analysis-L`` times a level's final DEF in capture on its
  sign-off parasitics with sign-off's timer and settings, and
  ``make capture-exceptions`` writes the fixed layouts' exception files.
* ``make capture-masks-L`` lists the excepted flops of each level and
  proves that each capture exception is a hold exception to scan flops' D
  pins and that the list holds exactly their flops.
* The hand-off views gain ``rlm_top_capture.sdc``, which the view check
  reads.
* The macro gate report covers the capture mode.
* The shift exception proof follows the scan_en tree through any buffer
  or inverter by its Liberty function, since the derivative's repair put
  clock inverters into that tree.
* ``make signoff`` runs a capture step after each level's sign-off run and
  the damaged cases of the comparison and the mask lists at the end. CI
  runs in four lanes, the compact derivative's steps in a lane of their
  own, and passed all 24 steps on a clean clone of commit 359bada in 12.2
  minutes (run 43).

6. Open items
=============

The items below are new in this release.

* The grade's tester window for scan_en is 1.0 ns narrower than the other
  builds', because its fixed scan_en tree is slow.
* ATPG must mask 8 flops in releases 1.0 and 1.1 and 3 in the grade.
* The hold ECO's script does not read the capture mode. No capture fails
  on its layout, but a later metal-only change must add the mode to its
  repair.
* The capture mode has no Liberty view. The top times a capture cycle
  flat, or with the capture SDC on the block's netlist and SPEF.

The items of release 2.4 still hold, except that the change of scan_en
before a capture edge is now timed.
