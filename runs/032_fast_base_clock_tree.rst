.. ----------------------------------------------------------------------------
.. 032_fast_base_clock_tree.rst : the grade's new base, first clock trees
.. ----------------------------------------------------------------------------

====================================================
Run 32: the grade's new base, first clock trees
====================================================

Run 32 builds the clock trees on run 31's placement (``make fast-layout``
up to its clock tree stage) and reads the macro clock gates with ``make
fast-macro-gates``, one session for each corner and mode with that corner's
libraries alone and placement parasitics. Each macro clock pin is driven by
its own ICGx8DC beside it, hung by the clock tree step as in the low-power
build (record 24, try 4). No setting of the step was changed for the grade.

Macro gates
===========

Each row gives the worst of the sixteen macro clock pins: the slew at the
gate's clock pin and at the macro pin, setup and hold slack at the gate's
enable, and setup and hold slack at the macro's inputs.

=========  =========  =========  ==========  =========  ==========  =========
Corner,    Gate pin   Macro pin  Enable      Enable     Macro       Macro
mode       slew       slew       setup       hold       setup       hold
=========  =========  =========  ==========  =========  ==========  =========
SS func    27.3 ps    36.7 ps    +283.8 ps   +158.3 ps  +247.8 ps   +79.6 ps
TT func    22.9 ps    26.0 ps    +476.1 ps   +103.9 ps  +416.0 ps   +38.3 ps
FF func    21.6 ps    20.6 ps    +577.0 ps   +74.4 ps   +509.9 ps   +15.3 ps
SS shift   27.3 ps    36.7 ps    +9,063.6    +158.3 ps  +9,012.2    +79.6 ps
TT shift   22.9 ps    26.0 ps    +9,264.8    +103.9 ps  +9,222.9    +38.3 ps
FF shift   21.6 ps    20.6 ps    +9,378.3    +74.4 ps   +9,328.1    +15.3 ps
=========  =========  =========  ==========  =========  ==========  =========

The worst enable setup at SS is a group 1 read gate (bank 2), 283.8 ps,
where the specification estimated about 180 ps by taking the period's
90.9 ps from the low-power build's 272 ps. The macro pin slew of 26.0 ps at
TT is far under the 60 ps at which release 2.0's read pins failed (83.5 and
71.5 ps). Hold at the macro inputs is smallest at FF on group 2's write
pins (+15.3 ps), before hold repair.

Trees
=====

The step built 770 buffers for 8,505 sinks. Without derates, at SS:

===========  =============  ==========
Clock        Insertion      Skew
===========  =============  ==========
core_clk     319.5 ps       46.9 ps
fe1_clk      306.1 ps       22.9 ps
fe2_clk      315.6 ps       41.1 ps
ring_clk     312.7 ps       17.7 ps
===========  =============  ==========

The flow's own timer read +19.8 ps of setup at SS and +10.0 ps of hold at
FF after the stage's repair. The worst clock-pin slew at a register clock
gate was 53.2 ps at TT (``u_estimator.g_lane[2].u_lane.u_gate_partial``),
under the 60 ps limit, and the layout went on to routing unchanged
(record 33).
