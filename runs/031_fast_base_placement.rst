.. ----------------------------------------------------------------------------
.. 031_fast_base_placement.rst : the grade's new base, synthesis and placement
.. ----------------------------------------------------------------------------

==============================================================
Run 31: the grade's new base, first synthesis and placement
==============================================================

Run 31 builds the 1.1 GHz grade from release 2.2's patched copy (the T312
patch, the cut points, the gating patch and the hold patches, made by
``make lp-eco-source``) with the low-power build's layout options, spare
cells included (``make fast-synth``, ``make fast-place``). The area was read
after synthesis, before any other step, against the budget of specification
section 19.

Synthesis
=========

Synthesis ran with its script unchanged, at the grade's period. Its cell
area is the reported total less the macros' 2,201.5 um2, as in record 12.

==================================  ==============  ==============
Figure                              Run 12          Run 31
                                    (release 1.1)   (release 2.2)
==================================  ==============  ==============
cells                               52,810          52,431
flip-flops                          8,425           8,431
standard-cell area                  7,488.6 um2     7,459.1 um2
worst slack, before repair          -209 ps         -194.3 ps
==================================  ==============  ==============

The new source is 29.5 um2 smaller than release 2.0's netlist, although it
adds the sixteen macro clock gates and the hold logic. Synthesis draws the
cells anew for any change of the text, and the estimator's lanes came out
smaller this time. The figure lies 60.9 um2 under the budget of 7,520 um2,
so no area was recovered: no Vt or size setting of synthesis was changed.
The worst path before repair is again a lane's product stage
(``u_estimator.g_lane[2].u_lane.pilot[18]`` to ``im_low[24]``).

Placement
=========

The spares are placed by the scan stitch stage after global placement, as
in the low-power build (record 27). On this placement the south band was
found at x 80.2 to 160.0 um and y 2.2 to 47.2 um, and 67 modules were
placed, 6 of them in gaps, two more than in the low-power base.

==============================  ========================================
Figure                          Run 31
==============================  ========================================
utilization at the floorplan    53.6% with the spares, band 52 +- 2%
spare cells                     67 modules, 938 cells, 97.7 um2
farthest row point              14.4 um from a module (target 15)
spare flops by domain           51 core_clk, 4 fe1_clk, 9 fe2_clk,
                                3 ring_clk
scan chains                     8 of 1,062 or 1,063 flops, 3 lockup
                                latches
setup at placement (flow)       +36.1 ps, ideal clocks
==============================  ========================================

With the spares the cells take 7,556.8 um2, 75.7 um2 under the band's end
of 7,632.5 um2. ``make fast-check`` passed every item on this placement,
and the copy with one spare module removed failed the reach item
(``lp-spare-case``). The early sign-off run on the placed DEF passed.

.. image:: ../doc/images/rlm_top_fast_spares.png
   :width: 600
   :alt: Spare modules of run 31 over the placed cells

The picture, drawn by ``scripts/draw_spares.py`` from the placed DEF, marks
each module in red over the placed cells. The fine grid covers the south
band that holds the register bank, the ring node and the indication units.
