.. ----------------------------------------------------------------------------
.. 041_compact_capture_layout.rst : the compact derivative with capture repair
.. ----------------------------------------------------------------------------

=============================================================
Run 41: the compact derivative laid out with the capture mode
=============================================================

Run 41 lays the compact derivative out again with ``make compact-layout``
after the option ``capture`` was added to its options (specification,
section 21.5). The option reads the capture constraints as a third mode and
adds the scenes ss_capture, tt_capture and ff_capture from the clock tree
on, so the setup and hold repairs after the tree and on the global routes
see them. Nothing else changed: the outline, bands, spares, fence and
density of 0.72 are run 38's, and the placement was made again from the
same netlist with the same options.

Before and after
================

Run 38's layout missed setup in capture at 89 clock-gate test enables at SS
(-233.8 ps at 8.5 ns) and hold at three first stages at FF (-7.0 ps), on its
sign-off parasitics (run 40). The flow's own timer, after the tree and
before its repair, read -345.3 ps of capture setup at SS, and after the
repair no failing scene.

===========================  ===========  ===========  ===========  ===========
Scene (flow's timer)         Setup after  Hold after   Setup after  Hold after
                             tree         tree         repair       repair
===========================  ===========  ===========  ===========  ===========
ss_capture                   -345.3       -49.2        +542.4       +25.8
tt_capture                   +173.1       -42.2        +718.6       +16.6
ff_capture                   +451.5       -37.8        +806.7       +8.4
ss_func                      +19.4        -26.4        +23.3        +25.8
===========================  ===========  ===========  ===========  ===========

The setup repair rebuilt the scan_en tree's trunk with large inverters,
among them clock inverters (``CKINVDCx20``), which the shift exception
proof then failed to follow until it was made to read a cell's function
(``scripts/check_shift_exceptions.tcl``). On the final layout and its
sign-off parasitics ``make capture-analysis-compact`` finds no failing
capture: setup +544.3 ps at SS and hold +8.9 ps at FF.

Buffers, rows and routing
=========================

The hold repair after the tree added 3,025 delay cells (187.2 um2, 2.17% of
standard-cell area). At sign-off the cell check gives 2.89% of cell area in
hold cells (4,112 cells, 250.9 um2) against 3.08% in run 38, and 8.21%
SLVT cells. The standard cells take 8,691.1 um2, 69.2% of the rows, against
8,683.2 um2 in run 38.

Global routing was read again against run 38's second layout.

===========================================  ======================  ======================
Figure                                       Run 38                  Run 41
===========================================  ======================  ======================
overflow after the first pass                11,033 tracks on        10,261 tracks on
                                             4,207 edges             4,056 edges
overflow at the end                          0                       0
usage over all layers                        28.6%                   28.6%
wire length (global route)                   457,355 um              458,495 um
setup at global route (flow, SS func)        +22.0 ps                +11.8 ps
hold at global route (flow, FF)              +1.6 ps                 +9.9 ps
===========================================  ======================  ======================

The tightest area stayed in group 2's channel at the passage, (145.9, 65.0)
um at 102% of what detailed routing can fill. Detailed routing ended with no
violation, and the final DEF has sha256 ``a30faf45cb5888f1``. The flow read
+16.9 ps of setup at SS in func and +9.1 ps of hold at FF on extracted
wires. The sign-off and the project's checks are in record 42.

The layout's clock stage was started once more by a check, because its
stamp held a copy of ``flow/corners.tcl`` that differed from the committed
one in comments only, and was stopped before it wrote a database. It
overwrote the stage's log and its ``cts.rpt`` and ``macro_clocks.rpt``;
the database, the DEF and the slack reports of the stage are this run's.

.. image:: ../doc/images/rlm_top_compact_capture.png
   :width: 600
   :alt: Routed layout of rlm_top_compact, run 41

The picture is drawn by ``flow/image.tcl`` from run 41's final DEF, in the
layout's final stage.
