.. ----------------------------------------------------------------------------
.. 037_compact_clock_tree.rst : the compact derivative, first clock trees
.. ----------------------------------------------------------------------------

=================================================
Run 37: the compact derivative, first clock trees
=================================================

Run 37 builds the clock trees on run 35's placement (``make
compact-layout`` to its clock tree stage) and reads the macro clock gates
with ``make compact-macro-gates``, one session for each corner and mode
with that corner's libraries alone and placement parasitics. No setting
of the step was changed for the derivative.

Macro gates
===========

Each row gives the worst of the sixteen macro clock pins: the slew at the
gate's clock pin and at the macro pin, setup and hold slack at the gate's
enable, and setup and hold slack at the macro's inputs.

=========  =========  =========  ==========  =========  ==========  =========
Corner,    Gate pin   Macro pin  Enable      Enable     Macro       Macro
mode       slew       slew       setup       hold       setup       hold
=========  =========  =========  ==========  =========  ==========  =========
SS func    41.7 ps    36.9 ps    +374.4 ps   +177.1 ps  +208.8 ps   +73.1 ps
TT func    35.0 ps    26.2 ps    +574.6 ps   +119.7 ps  +443.9 ps   +33.2 ps
FF func    33.3 ps    20.8 ps    +666.5 ps   +85.1 ps   +576.4 ps   +9.3 ps
SS shift   41.7 ps    36.9 ps    +9,104.4    +177.1 ps  +8,938.8    +73.1 ps
TT shift   35.0 ps    26.2 ps    +9,304.6    +119.7 ps  +9,173.9    +33.2 ps
FF shift   33.3 ps    20.8 ps    +9,396.5    +85.1 ps   +9,306.4    +9.3 ps
=========  =========  =========  ==========  =========  ==========  =========

Hold at the macro inputs is smallest at FF on group 1's write pins
(+9.3 ps, with the 10 ps hold uncertainty already taken), after the
stage's hold repair. The final layout reads +21.2 ps there with extracted
parasitics (record 38).

Trees
=====

The step built 776 buffers for 8,494 sinks. Without derates, at SS:

===========  =============  ==========
Clock        Insertion      Skew
===========  =============  ==========
core_clk     300.8 ps       29.5 ps
fe1_clk      301.7 ps       25.0 ps
fe2_clk      310.7 ps       26.9 ps
ring_clk     299.7 ps       2.6 ps
===========  =============  ==========

The flow's own timer read +19.4 ps of setup at SS and +9.3 ps of hold at
FF after the stage's repair, with 3,158 hold cells (192.5 um2, 2.22% of
standard-cell area). The worst clock-pin slew at a clock gate was 60.3 ps
at SS on placement parasitics (an indication unit's event gate), 47.0 ps
at TT against the limit of 60 ps there, and the layout went on to routing
unchanged.
