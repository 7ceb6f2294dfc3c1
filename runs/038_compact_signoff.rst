.. ----------------------------------------------------------------------------
.. 038_compact_signoff.rst : sign-off of the compact derivative
.. ----------------------------------------------------------------------------

============================================
Run 38: sign-off of the compact derivative
============================================

Run 38 routes the derivative and signs it off (``make compact-layout``,
then ``signoff run signoff/rlm_top_compact.toml --record``), with the
project's checks on the final layout. It took two layouts, whose global
routes record 36 sets side by side.

First layout
============

The first layout, with the options of run 35, routed with no router
violation at +18.9 ps of setup and +8.9 ps of hold in the flow's own
timer, after one track of overflow at the end of global routing. Its
sign-off run passed every item but one:

.. code-block:: text

   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rlm_top_compact: run once with --record, and commit it
   SIGNOFF FAIL rlm_top_compact (not signed off): 28 passed; failed: record

The record row is written by a run with ``--record``. Before that run,
the overflowing edge was read (record 36), and the second layout added
routability-driven placement.

Second layout
=============

The second layout ended global routing with no overflow and detailed
routing with 0 violations and 0 antenna violations. Sign-off gave SIGNOFF
PASS with ``--record``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  bench        19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS rlm_top_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==================  ==================
Figure                          First layout        Second layout
==============================  ==================  ==================
die area                        17,559.5 um2        17,559.5 um2
setup at SS (sign-off)          +27.0 ps            +27.2 ps
hold (sign-off)                 +8.8 ps             +8.3 ps
global route overflow           1 track             0
router violations               0                   0
placed cells                    60,142              59,683
spare modules                   56                  53
cell area                       8,738.2 um2         8,683.2 um2
wire length                     342,350 um          341,988 um
workload power (TT)             33.043 mW           33.179 mW
static IR drop                  0.57%               0.55%
==============================  ==================  ==================

The die is 17,559.5 um2 against the goal of 17,560 um2, and the standard
cells take 8,683.2 um2, 69.1% of the rows of about 12,565 um2, as the
specification expected (section 20.3). The workload power is 33.179 mW
against 45 mW. Its split against the low-power base's 33.100 mW (run 28),
read by ``scripts/report_power.py`` on the two sign-off folders, gives the
clock trees 0.086 mW more and the macro clock pins 2.116 mW in both; the
damaged cases of ``make signoff-compact-power-split`` need release 1.1's
sign-off run and were run by ``make signoff`` (record 39). Static IR drop on the smaller die is
0.55% on VDD and 0.53% on VSS, against 0.74% on release 1.0's outline (run
29), since the same grid reaches every point from nearer pins.

The bench ran its twelve runs at 1.0 ns with the hold runs joined to three
of them, on the RTL and on both netlists, and sign-off's equivalence
proved the netlists against the patched copy (8,497 registers, 1,168 macro
inputs). The mutation check on this level caught 27 of 30 mutants and 16
of 20 control mutants. The seven survivors (5, 14, 21, 90, 107, 109 and
112) are those of the hold ECO's level on the same copy, and ``make
proofs-compact`` proved them unobservable, the slowest (mutant 14) in
145 s against a limit of 900 s. Its damaged run refuted the three proofs
that it must.

Project checks
==============

Every project check passed on the second layout:

================================  ==============================================
Check                             Result
================================  ==============================================
placement (``compact-check``)     59.0% with the spares (band 59.0 +- 1), slot,
                                  pin order 84 west, 84 east, 109 south, 53
                                  modules, farthest row point 14.7 um, 8 chains
                                  of 1,060 or 1,061; the damaged cases failed
macro gate drivers                every macro clock pin driven by its bank's
                                  gate
scan shift                        8 chains
reset simulation                  every control output known after reset
shift exceptions                  3,574 excepted capture pins proved
clock trees, SS                   core_clk 285.1 ps insertion, 47.9 ps skew;
                                  fe2_clk 294.1 / 24.7 ps
clock-pin slew, TT                gates 40.4 ps, macro pins 24.4 ps (limit 60)
clock-pin slew, SS and FF         gates 56.5 and 37.9 ps, macro pins 35.1 and
                                  18.8 ps, reported
hold buffers, SLVT                3.08% of cell area, 8.91% of cells
free M7 tracks                    916 of 2,619 (873 required); 849 with the
                                  margins blocked, which fails
hand-off views                    45 items checked (``make compact-views``)
================================  ==============================================

The macro gates on the final layout, read by ``make compact-macro-gates
GATE_STAGE=final`` with extracted parasitics, one session for each corner
and mode:

=========  =========  =========  ==========  =========  ==========  =========
Corner,    Gate pin   Macro pin  Enable      Enable     Macro       Macro
mode       slew       slew       setup       hold       setup       hold
=========  =========  =========  ==========  =========  ==========  =========
SS func    46.0 ps    35.1 ps    +357.4 ps   +171.0 ps  +238.5 ps   +81.5 ps
TT func    39.5 ps    24.4 ps    +539.3 ps   +112.7 ps  +441.1 ps   +38.1 ps
FF func    37.9 ps    18.8 ps    +637.2 ps   +78.5 ps   +554.0 ps   +13.8 ps
SS shift   46.0 ps    35.1 ps    +9,087.4    +171.0 ps  +8,968.5    +81.5 ps
TT shift   39.5 ps    24.4 ps    +9,269.3    +112.7 ps  +9,171.1    +38.1 ps
FF shift   37.9 ps    18.8 ps    +9,367.2    +78.5 ps   +9,284.0    +13.8 ps
=========  =========  =========  ==========  =========  ==========  =========

The route stage wrote no congestion report for the second layout. The
first rebuild in the same folder kept the first layout's report, because
the stage wrote its empty report only where none existed, so the stage now
removes both reports before it routes.

.. image:: ../doc/images/rlm_top_compact_final.png
   :width: 600
   :alt: Routed layout of the compact derivative, run 38

The picture is drawn by ``flow/image.tcl`` from the final DEF (sha256
``6de74da0``).
