.. ----------------------------------------------------------------------------
.. release_2_4.rst : release notes of the RLM block, release 2.4
.. ----------------------------------------------------------------------------

===========================
RLM block release 2.4 notes
===========================

Release 2.4 of the RLM block is the compact derivative,
``rlm_top_compact``. It carries release 2.2's function at 1.0 GHz, with
the macro clocks gated per bank and spare cells in its base, in a 1.6:1
slot of 167.616 x 104.76 um (17,559.5 um2), 10% smaller than release
1.0's 19,517.6 um2 (RLM block specification, section 20). Release 2.4 is
commit 83356c6 of this repository, and ``make signoff`` on a clean
checkout of it passed all 63 steps with SIGNOFF PASS for all six
configurations in 117.9 minutes (run 39).

1. Changes at the block's boundary
==================================

The derivative needs a slot of its own. The top and software see the
changes below against release 2.2 (RLM block integration notes, section
15).

===============================  ==================================================
Item                             Change
===============================  ==================================================
Outline                          167.616 x 104.76 um, core 163.296 x 100.44 um
Pins                             the same edges, layers and order, closer on the
                                 shorter edges
M7 bands                         a sixth of the core width, 27.216 um, at 4.3 to
                                 31.5 um and 136.1 to 163.4 um
Registers, identifier            release 2.2's, ``ID`` and the node reply read
                                 0x524C4D03
Masks                            all new
Liberty views                    from the new layout, at release 1.0's core period
Scan chains                      1,060 or 1,061 flops each with the spare flops
                                 (run 35), patterns to be made again
Workload power (estimate)        33.2 mW (run 38), release 2.2 33.1 mW
===============================  ==================================================

Release 2.2, the grade from release 2.3 and the derivative read the same
identifier, so the part number tells them apart.

2. The derivative
=================

The derivative is built from the patched copy that ``rlm_top_lp-eco`` and
the grade are proved against, made by the same rule (``make
lp-eco-source``). The frozen RTL files are unchanged. The level is
``rlm_top_compact``, signed off by ``signoff/rlm_top_compact.toml`` under
the low-power build's limits with a die area goal of 17,560 um2, and built
in ``build/compact``.

The slot is fixed on the site and row grid, 3,024 sites by 372 rows with
release 1.0's margin of 2.16 um. Synthesis of the patched copy at 1.0 GHz
gave 51,161 cells (8,431 flops), and the netlist is byte-identical to the
one that ``make signoff`` writes for the hold ECO's level. Cells and
macros start at 58.5% of the core, and 59.0% with the 56 spare modules
(784 cells, 81.6 um2), every row point within 14.7 um of a module. Setup
at placement stood at +31.7 ps with ideal clocks (run 35). Release 1.0's
52% stays the target of every build that keeps its outline.

3. Changes in the flow
======================

The layout takes the grade's options and four new ones, which act on this
build alone (specification, section 20.1).

* ``core=163.296x100.44`` gives the floorplan script the slot's core, which
  must lie on the site and row grid.
* ``density=0.72`` sets the target of both global placements, since the
  cells start at a minimum feasible density of 0.660 (run 35). Every other
  build keeps 0.65.
* ``utilization=59.0`` holds the starting utilization with the spares to
  59.0 +- 1 points in the placement check, where release 1.0's outline
  keeps 52 +- 2.
* ``routability=1`` makes both global placements routability-driven. The
  first layout ended global routing with one track over capacity where
  lane cells had spread into the rows north of group 2's block, and the
  second, with this option alone added, ended with none (run 36).

The placement check gained the item ``pin_order``, which requires the
ports along each edge in the order of the pin order file, and the item
``core``, which requires a derivative's core to equal its slot.

``make signoff`` holds six configurations. It makes the three patched
copies first, then runs two chains side by side, release 1.0, its ECO and
the grade in one and the low-power base, its hold ECO and the derivative
in the other, and ends with the steps that read both (specification,
section 14). CI runs 24 steps, the derivative's three after the grade's
in the grade's lane.

4. Verification and sign-off
============================

The bench runs its twelve runs, with the hold runs joined to three of
them, at 1.0 ns on the patched copy and on the derivative's netlists
(all twelve passed in run 38). Sign-off's equivalence compares
every netlist with the patched copy, and ``make proofs-compact`` proves
the seven survivors of the hold ECO's level on it. ``make
compact-gate-drivers`` requires every macro clock pin of the final netlist
to be driven by its bank's gate.

The first global route gave 8,216 tracks of overflow after the first pass
and one track at the end, against run 27's 9,072 and 0, and the second
layout, with routability-driven placement, ended with none (run 36). Run
38 signed the derivative off with SIGNOFF PASS, +27.2 ps of setup, +8.3 ps
of hold and 33.179 mW of workload power.

Run 39 did the whole on a fresh clone in 117.9 minutes, the two chains
taking 108.2 and 112.2 minutes side by side, and the final DEFs of release
1.0, its ECO, the low-power base, its hold ECO and the grade are those of
runs 7, 10, 28, 29 and 33. CI passed all 24 steps on a clean clone of
commit 83356c6 in 19.0 minutes (run 39).

5. Targets and results
======================

The table below sets the derivative's targets against release 2.2 (run
29, with run 28's clock figures) and release 2.4 (run 38, unless a cell
names another run).

==============================  ====================  ====================  ==========================================
Target                          Specification         Release 2.2           Release 2.4
==============================  ====================  ====================  ==========================================
Core clock                      1.0 GHz               1.0 GHz               1.0 GHz
Die area                        <= 17,560 um2         19,517.6 um2          17,559.5 um2 (run 35)
Utilization at the floorplan    59.0 +- 1 points      52.8% with spares     59.0% with spares (run 35)
                                with spares           (run 27)
Setup at SS with OCV            slack >= 0            +27.5 ps, TNS 0       +27.2 ps, TNS 0
Hold at SS, TT, FF, both modes  slack >= 0            +7.9 ps (FF)          +8.3 ps
Skew within a domain            80 ps                 33.1 ps (fe2, SS)     47.9 ps (core, SS)
Insertion delay                 350 ps                279.5 ps (core, SS)   294.1 ps (fe2, SS)
Gate and macro clock-pin slew   60 ps at TT           42.4 ps, macro 24.4   40.4 ps, macro 24.4
Hold buffers                    < 8% of cell area     2.66%                 3.08%
SLVT share                      <= 32% of cells       7.48%                 8.91%
Spare modules, farthest point   15 um                 65, 14.4 um           53, 14.7 um
                                                      (run 27)
Free M7 tracks over the die     a third (873)         965 (921 needed)      916 (873 needed)
Global route overflow           0                     0                     0 (run 36, second layout)
Static IR drop                  3% per rail           0.74%                 0.55%
Scan chains, flops each         8, balanced           1,061 or 1,062        1,060 or 1,061 (run 35)
Placed instances                about 50,000          58,956                59,683
Estimator cycles per grid       <= 272                256                   256
Workload power (estimate)       <= 45 mW              33.1 mW               33.2 mW
==============================  ====================  ====================  ==========================================

The workload power is the sign-off command's figure at TT on the bench's
workload run and rests on the stated 2.5 mW for each macro.

6. Open items
=============

The items below are carried over from release 2.3 and still hold.

* Release 2.0's own layout keeps its slew miss at two macro read clock
  pins (83.5 ps and 71.5 ps at TT).
* The power of the gated builds rests on the workload's enables, and
  heavier traffic reads higher (specification, section 17.4).
* The change of ``scan_en`` before a capture edge is not timed, for the
  macro gates as for the register gates.
* The hold proof covers the indication unit with both enables at 0. The
  core bank's enable and release logic rest on the bench and on sign-off's
  equivalence.
* The spare mix and density are derived from two changes, and a later
  change with more flops or delay cells near one place may find too few.
* The macros' timing and power figures are estimates, and the Liberty
  views leave out paths through timing exceptions with ``-through`` or
  ``-to``.
* In the grade, one register clock gate in the lanes reaches 61.6 ps of
  clock-pin slew at SS (50.0 ps at TT, against the 60 ps limit there).
* The eight ring edges from the first byte of a write to the mailbox
  request are a constant of the bench.
* The bench switches its assertions off and on for the whole design, which
  holds only while every assertion is on core_clk.
* The sweep runs the RTL only.
* No change has yet been made on the spares of the grade's base or of the
  derivative.
* The derivative's first layout ended global routing with one track over
  capacity (run 36). The signed-off layout has none, but its margin is
  routability-driven placement at a density of 0.72, and a later change
  that adds cells north of group 2's block may bring the edge back.
* The power split's damaged cases run on release 1.1's sign-off run, so
  ``make signoff-compact-power-split`` needs that run first, as ``make
  signoff`` orders it.

7. Rebuilding
=============

The derivative has the targets below.

=================================  ==========================================
Command                            Result
=================================  ==========================================
``make compact-synth``             the patched copy synthesized at 1.0 GHz,
                                   in ``build/compact``
``make compact-place``             the derivative to detailed placement,
                                   with its spares
``make compact-layout``            the derivative from synthesis to GDS and
                                   SPEF
``make compact-check``             the placement check with the spares
                                   (``COMPACT_STAGE=place`` or ``final``)
``make compact-early``             the early sign-off on the placed DEF
``make compact-views``             the derivative's views, checked
``make compact-m7-tracks``         at least 873 free M7 tracks in its
                                   abstract
``make compact-macro-gates``       the macro gates' enable timing, clock-pin
                                   slew and macro-pin hold
``make compact-gate-drivers``      every macro clock pin of the final
                                   netlist driven by its bank's gate
``make proofs-compact``            the surviving mutants on the patched copy
=================================  ==========================================
