.. ----------------------------------------------------------------------------
.. 027_spare_placement.rst : spare cell modules in the low-power build's base
.. ----------------------------------------------------------------------------

==================================================
Run 27: spare cell modules in the low-power base
==================================================

Run 27 adds spare cell modules to the low-power build (option ``spares`` of
``flow/spares.tcl``, specification section 18.5) and builds the base that
the hold change of release 2.2 is made on. It took three layouts
(``make lp-layout``); the third is the base, signed off in record 28.

The grid
========

The modules are placed in the scan stitch stage, after global placement,
and the placement check of ``make lp-check`` then counts them. The grid was
settled on the placement of the first layout, by the count of modules and
the farthest row point from a module, each try a run of the stitch stage
alone (4 s):

===============================================  =======  ==============
Grid                                             Modules  Gap modules
===============================================  =======  ==============
one run of 16 cells a module                     --       no room in the
                                                          east channel
two runs, 20 um from the core edge, band 5-95%   68       9
band 10-90%                                      70       8
column and row on group 1's channel and passage  76       15
rows dividing the height evenly, six rows        73       6
five rows (21.2 um)                              62       6
===============================================  =======  ==============

A module in one run (5.94 um) found no room in the 6 um of rows in the
east block's channel beside its end caps, so each module is two runs. A
grid that started at the core edge put points on macros and left gaps in
the channels, filled by extra modules. One column along group 1's channel
centre lines up with group 2's channel too, and rows that divide the core's
height evenly leave no strip at the north or south edge more than 15 um
from a module. The fine grid holds the coarse one's points, so the band
adds three points for each coarse one. The module then lost a NAND2 and a
NOR2 (14 cells, the mix of specification section 18.5).

Layouts
=======

The first layout (62 modules, 868 cells) was routed with no overflow and no
router violation, at +40.6 ps of setup and +8.4 ps of hold in the flow's
own timer, with 59,598 cells. The second added ``lp/cut_points.patch``,
which keeps the nets that the hold change cuts or reads by name; synthesis
kept them, but the route stage's repair removed the buffer that carried the
kept reset's name. Its first ECO sign-off then found the spare tie net named
like its TIELO cell (``spare_N_lo``), which the sign-off netlist reader
refuses. The third layout names the tie net ``spare_N_tie`` and keeps no
reset; the ECO takes the reset at its synchronizer's output.

The third layout, whose band was found at x 82.1 to 136.5 um and y 2.2 to
55.5 um:

==============================  ========================================
Figure                          Third layout
==============================  ========================================
modules                         65, 6 of them in gaps
spare cells                     910, 94.8 um2 (1.5% of cells, 1.1% of
                                cell area)
starting utilization            52.8% with the spares (52.3% without)
farthest row point              14.4 um from a module (target 15)
spare flops by domain           53 core_clk, 4 fe1_clk, 6 fe2_clk,
                                2 ring_clk
scan chains                     8 of 1,061 or 1,062 flops, 3 lockup
                                latches
clock tree sinks                8,497, 740 buffers
setup at placement (flow)       +30.0 ps, ideal clocks
global route overflow           0 at the end (9,072 tracks after the
                                first pass)
router violations               0
==============================  ========================================

.. image:: ../doc/images/rlm_top_lp_spares.png
   :width: 600
   :alt: Placed low-power base with its 65 spare modules marked

The picture, drawn by ``scripts/draw_spares.py`` from the third layout's
placed DEF, marks each module in red over the placed cells (grey), the
macros and the M7 bands. The fine grid covers the south band of the core
bank, the ring node and the indication units. ``make lp-check`` passed on
the placed and on the final layout, and failed on the placed layout with
the north-western module removed (22.4 um), as it must.
