.. ----------------------------------------------------------------------------
.. release_1_0.rst : release notes of the RLM block, release 1.0
.. ----------------------------------------------------------------------------

=============================
RLM block release 1.0 notes
=============================

Release 1.0 of the RLM block is commit fd084cc of this repository. It
delivers ``rlm_top``, the dual-connectivity radio link monitor, as one flat
hard macro in ASAP7 at 1.0 GHz, 176.742 x 110.43 um, with eight
``fakeregfile_128x64`` macros and 57,976 placed cells. The RTL is the one
frozen at commit b297ff4. The testbench and the reference model were
sharpened after the freeze (commit 3bac91d) to catch two more mutants, with
no change of the RTL. From run 7 on, synthesis keeps the pilot buffer's
ports, which changed the netlist but not the RTL, and the outline is fixed.

1. Hand-off
===========

``make views`` writes the views below into ``build/views/`` from the final
layout and checks them. The RLM block integration notes, section 8, describe
each view and how the top uses it.

===========================================  ====================================
File                                         Content
===========================================  ====================================
``rlm_top.gds``                              layout with the cell layouts merged
``rlm_top.v``                                routed netlist with the scan chains
``rlm_top.spef``                             extracted parasitics
``rlm_top.lef``                              abstract with the M7 bands open
``rlm_top_func_ss.lib`` (tt, ff)             timing models of func mode
``rlm_top_shift_ss.lib`` (tt, ff)            timing models of shift mode
``rlm_top_func.sdc``, ``rlm_top_shift.sdc``  constraints of both modes
``rlm_top_pins.txt``, ``pin_order.cfg``      pin list and pin order
``rlm_top_scan_enable.rpt``                  scan_en arrivals, slew and settling
``rlm_top_capture_masks.txt``                flops that ATPG must mask in capture
===========================================  ====================================

2. Sign-off
===========

The release was signed off by run 9, ``make signoff`` on a fresh clone of
commit fd084cc with an empty build folder and an empty home folder. It took
20.5 minutes, gave SIGNOFF PASS, and passed every project check: placement,
outline and group bounds, the scan shift simulation, the four-state reset
simulation, the shift exception proof, the clock check and the cell check.
Its layout is identical to run 7's. The main figures are listed below.

=====================================  =============================
Figure                                 Release 1.0
=====================================  =============================
Setup WNS at SS, TNS                   +25.2 ps, 0
Hold, worst (FF, both modes)           +7.7 ps
Skew, insertion delay (worst)          41.3 ps, 334.9 ps
Hold cells, SLVT cells                 2.77%, 9.67%
Static IR drop (estimate)              1.43% (10.0 mV)
Workload power (estimate)              65.7 mW
Die area                               19,517.6 um2
Coverage, lines and branches           94.2%, 90.06%
=====================================  =============================

CI passed all 10 steps on a clean clone of fd084cc in 11.4 minutes.

3. Open items
=============

``signoff/pending`` does not exist, so no sign-off item is open. The items
below are open or rest on estimates.

* The macro has a typical-only Liberty view, read at every corner with a 10%
  cell-delay derate, and no power model. Every timing figure at the macro
  pins, the clock figures that include the macro clock pins, the power and
  the IR drop are therefore estimates.
* The Liberty views leave out path exceptions with ``-through`` or ``-to``,
  so an arc through such an exception is as tight as the unexcepted path.
* A capture cycle (test_mode 1, scan_en 0) is not timed. The flops whose
  capture ATPG must mask are listed in ``rlm_top_capture_masks.txt``.
* Global routing ends with 172 tracks of overflow over the inner macro
  columns, which detailed routing clears with no violation (run 7).
* The hold reports of record 8 cover the macro pins and pilot buses at FF
  only, and no crosstalk on hold.
* Six mutants survive the testbench, judged equivalent or harmless by reading
  (RLM block specification, section 13) and not proved. Branch coverage is
  90.06%, just above its limit of 90%.
* The placement check's utilization item reads the cells from the floorplan
  DEF and the core from the checked layout, so it holds the outline only on
  the checked layout (RLM block specification, section 14).

Checks not run: DRC and LVS beyond what the sign-off command runs (the
flow's ``make lvs`` fails as installed), flat timing across a hierarchy,
which does not apply to one flat level, and a gate-level simulation of the
capture cycle.

4. Rebuilding
=============

From a clean checkout with the installed tools, ``make signoff`` rebuilds the
layout from the RTL and runs the sign-off command and the project's checks,
and ``make views`` then writes the hand-off views. ``make ci`` is the test
command that CI runs. ``tools/README.rst`` names the tools and their
versions. ``make report-data-flow`` reports the distances at the macro
blocks and the nets that cross their edges.
