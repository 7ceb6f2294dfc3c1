.. ----------------------------------------------------------------------------
.. 033_fast_base_signoff.rst : sign-off of the grade's new base
.. ----------------------------------------------------------------------------

==========================================
Run 33: sign-off of the grade's new base
==========================================

Run 33 routes run 32's trees and signs the grade's new base off
(``make fast-layout``, then ``signoff run signoff/rlm_top_fast.toml
--record``), with the project's checks on the final layout. It took two
layouts.

First layout
============

The first layout routed with no overflow at the end of global routing and
no router violation, at +15.0 ps of setup and +9.1 ps of hold in the flow's
own timer. Sign-off failed two items:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst load_slew8579/A 0.3763 ns (at most 0.32),
                rebuffer73/Y 0.3661 ns (at most 0.32)
   FAIL  record       13 of 16 items passed
           fail power_mw: 33.935, recorded as 68.541 (within 1.37)

The three pins lie on the scan_en tree. ``rebuffer73``, an inverter of the
placement's repair, stood at x 32 um between two load buffers that the
route stage's slew repair had put at x 141 and 144 um, so it drove 112 um
of wire back east. The setup repair on the global routes then sizes every
cell for slack and area, and under the case analysis of both modes it sees
no slew on scan_en, so it took the inverter down to INVx1. The slew repair
after hold repair runs under the same case analysis and left it. With
scan_en freed on the routed database, the timer read 405 ps there. The
flow's electrical report had no violator, for the same reason.

A first fix freed scan_en for the slew repair after hold repair, inside the
incremental global route, and repaired nothing. A session on the routed
database with the global routes estimated again, scan_en freed, found the
same pins and repaired four nets. The second layout therefore repairs the
scan_en tree once more after the incremental global route has ended, on
fresh estimates with scan_en freed, and writes the tree's slew after
extraction to ``electrical_scan_en.rpt`` (option ``scan_en_slew`` of
``flow/route.tcl``, set for the grade only). The record item failed only
because runs/signoff.csv held release 2.0's figures.

Second layout
=============

The second layout's scan_en report is empty, and sign-off gave SIGNOFF PASS
with ``--record``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS rlm_top_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==================  ==================
Figure                          First layout        Second layout
==============================  ==================  ==================
setup at SS (sign-off)          +20.2 ps            +21.0 ps
hold (sign-off, FF)             +8.6 ps             +8.7 ps
slew over 320 ps at SS          3 pins              0
global route overflow           0                   0
router violations               0                   0
placed cells                    --                  61,260
cell area                       8,826.4 um2         8,826.7 um2
wire length                     351,270 um          351,212 um
workload power (TT)             33.935 mW           33.932 mW
static IR drop                  --                  0.95%
==============================  ==================  ==================

The workload power is 33.932 mW against the goal of 45 mW, 34.6 mW less
than release 2.0's 68.5 mW. ``make signoff-fast-power-split`` sets it
against the low-power build's 33.100 mW (run 28): the macro clock pins
draw 2.171 mW against 2.116, and the cells on core_clk, which scale with
the clock, add 0.8 mW. The bench ran its twelve runs at 0.909091 ns with
the hold runs joined to three of them, on the RTL and on both netlists,
and sign-off's equivalence proved the netlists against the patched copy.
The mutation check caught 27 of 30 mutants and 16 of 20 control mutants.
The seven survivors are those of the hold ECO's level on the same copy,
and ``make proofs-fast`` proved them unobservable, the slowest in 114 s
against a limit of 900 s.

Project checks
==============

Every project check passed on the second layout:

================================  ==============================================
Check                             Result
================================  ==============================================
placement (``fast-check``)        53.6% with the spares, 67 modules, farthest
                                  row point 14.4 um, 8 chains of 1,062 or 1,063
LEF against release 1.0's         outline, 279 pins and 32 obstructions equal
macro gate drivers                every macro clock pin driven by its bank's
                                  gate
scan shift                        8 chains
reset simulation                  every control output known after reset
shift exceptions                  3,574 excepted capture pins proved
clock trees, SS                   core_clk 294.8 ps insertion, 45.0 ps skew;
                                  fe2_clk 295.3 / 39.6 ps
clock-pin slew, TT                gates 50.0 ps, macro pins 25.1 ps (limit 60)
hold buffers, SLVT                2.76% of cell area, 15.79% of cells
free M7 tracks                    965 of 2,762 (921 required)
hand-off views                    45 items checked (``make fast-views``)
================================  ==============================================

At SS, which the clock check reports for information, one register clock
gate reaches 61.6 ps (``u_estimator.g_lane[2].u_lane.u_gate_partial``), and
the macro pins reach 35.8 ps. Sign-off's clock slew item holds register
clock pins at every corner and passed.

.. image:: ../doc/images/rlm_top_fast_base_final.png
   :width: 600
   :alt: Routed layout of the grade's new base, run 33

The picture is drawn by ``flow/image.tcl`` from the final DEF (sha256
``f6fb934d``).
