.. ----------------------------------------------------------------------------
.. 006_first_full_pass.rst : first full pass with make signoff
.. ----------------------------------------------------------------------------

=====================================
Run 6: first full pass, make signoff
=====================================

``make signoff`` built the level of commit d5edb8a from synthesis to the GDS
and its SPEF in 3 minutes on eight threads, ran one whole sign-off run, and
then the project's own checks on the final layout. The testbench was that of
commit 3bac91d, which was in the checkout but not yet committed. The target
took 21.6 minutes and printed the lines below.

.. code-block:: text

   PASS  layout
   PASS  run
   PASS  check
   PASS  scan
   PASS  xreset
   PASS  exceptions
   PASS  clocks
   PASS  cells
   signoff: 8 passed, 0 failed

   SIGNOFF PASS rlm_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

A second whole run of the sign-off command with ``--record``, on the same
layout with the testbench committed at 3bac91d, gave SIGNOFF PASS with the
same figures in 17.7 minutes and wrote them to ``runs/signoff.csv``. Then
``make signoff`` ran on a fresh clone of commit 2a5b196 with an empty build
folder and an empty home folder. It took 23.0 minutes, synthesis included,
passed all eight steps and gave SIGNOFF PASS with the same slack, IR drop,
cell count and wire length, so the flow repeats exactly from its committed
files.

Change from run 5
=================

scan_clk used to reach the four clock muxes over a tree that the tree
builder skewed on purpose to balance the trees behind them, so the mux inputs
lay far apart (94 to 209 ps in run 3, and not recorded in run 5). It is now
one placed BUFx12 that drives all four mux inputs, and the short functional
trees get buffers at their roots instead. The mux inputs now lie within
0.7 ps of each other at SS. The spread of the four trees' mean latencies from
the mux, about 20 ps at SS, is an estimate, because the run did not record
it.

Results
=======

The layout is shown below (``flow/image.tcl`` on the final DEF).

.. image:: ../doc/images/rlm_top_routed.png
   :width: 600
   :alt: Routed layout of rlm_top, run 6

The main figures of the run are listed below. The clock figures are from the
project's own clock check, which times each corner alone with the extracted
SPEF and without derates. The coverage, mutant and grid figures are those of
the run with ``--record``, whose testbench is committed.

==================================  ==================================================
Figure                              Value
==================================  ==================================================
Setup slack, func SS / TT / FF      +23.8 / +183.5 / +260.6 ps, TNS 0
Hold slack, func SS / TT / FF       +27.3 / +16.6 / +9.1 ps
Hold slack, shift SS / TT / FF      +27.3 / +16.6 / +9.3 ps
Insertion delay, worst domain       304 ps, estimate (fe2_clk at SS, at most 350)
Skew, worst domain                  61.5 ps, estimate (fe2_clk at SS, at most 80)
scan_clk at the four muxes          60.0 to 60.7 ps at SS
Clock pin slew                      45.1 ps
Static IR drop                      1.63% (11.4 mV), estimate
Router violations, DRC              0, 0
Global route overflow               29 tracks on 29 gcell edges
Placed cells, cell area             57,463, 8,482 um2
Utilization                         59.1% (52.0% at the floorplan)
Hold cells                          3,688 (2.69% of cell area)
SLVT cells                          5,456 (9.49% of cells)
Wire length                         354,178 um
Power on the workload at TT         65.5 mW (macros 55.8 mW), estimate
Coverage, lines and branches        94.2%, 90.1%
Mutants caught, all and control     93.3%, 80.0%
Estimator cycles per grid           256 (goal at most 272)
==================================  ==================================================

The worst setup path at SS runs from the estimator's result register
``u_estimator.res_pairs[3]`` to the mapper's ``u_mapper.power_pairs[49]``
(+23.8 ps). The worst hold path at FF is the input ``fe1_pilot_data[21]``
into ``u_ingest1.beat_data[21]`` (+9.1 ps), and in shift mode
``u_estimator.u_gold.power1[2]`` to ``u_estimator.u_gold.exponent[9]``
(+9.3 ps). The worst skew and insertion delay are both set by the write clock
of ``u_buffer2.g_bank[2]``, which the tree reaches 61 ps after the earliest
fe2_clk register.

Global routing left 29 tracks of overflow on 29 gcell edges, down from 9,689
on its first routes, and detailed routing ended with no violation. The eight
chains (1,047 and 1,048 flops) were each shifted through in a simulation of
the final netlist. The figures marked as estimates rest on the macros'
typical-only timing view or on their stated power. The run recorded one IR
drop figure, without its rail or location.
