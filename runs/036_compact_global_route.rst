.. ----------------------------------------------------------------------------
.. 036_compact_global_route.rst : the compact derivative, first global route
.. ----------------------------------------------------------------------------

===================================================
Run 36: the compact derivative, first global route
===================================================

Run 36 routes run 35's placement after the clock trees of run 37 (``make
compact-layout`` to its route stage), with the settings of every other
build. The first global route was read before anything else and set
against run 27's, the low-power base with its spares on release 1.0's
outline, whose route stage the current base repeats (``build/lp``).

First layout
============

The router's figures are given below. Overflow counts the tracks over the
adjusted capacity of the gcell edges.

===========================================  =======================  ======================
Figure                                       Run 27 (low-power base)  Run 36, first layout
===========================================  =======================  ======================
core                                         18,296 um2               16,401.5 um2
overflow after the first pass                9,072 tracks on          8,216 tracks on
                                             3,546 edges              4,133 edges
overflow at the end                          0                        1 track on 1 edge
usage M2 / M3 / M4                           18.2 / 29.6 / 35.3%      19.7 / 33.4 / 38.3%
usage M5 / M6 / M7                           19.0 / 30.0 / 16.0%      22.9 / 33.3 / 17.4%
usage over all layers                        25.6%                    28.6%
wire length                                  465,862 um               458,890 um
tightest area                                (156.2, 37.6) um, 100%   (149.3, 38.8) um, 100%
setup at global route (flow, SS)             --                       +5.7 ps
===========================================  =======================  ======================

Five rounds of rip-up left one track over capacity on one M2 edge
(capacity 14, usage 14 after the adjustment) at x 141.9 um, y 96.9 um. The
congestion map (``make compact-congestion-map``) shows that edge alone, in
the rows north of group 2's block where they open onto the centre. Two of
the fourteen nets through it were read from the routed DEF. One joins
three gates at x 137 um to estimator lane 3's registers at x 160 um, y 95
to 102 um, in the strip north of the block and outside the group bound.
The other runs from a buffer in the centre at (127.5, 88.0) um to five
gates at x 147 to 156 um, y 97 to 99 um. At a density of 0.72 the lane's
cells had spread out of the centre into that strip, and their wires leave
through its west end. The tightest area
of both layouts is in group 2's channel beside the lower macro row, where
the pilot bus enters on M5 and M6, and the passage and the centre are not
near their capacity. Detailed routing of this layout ended with 0
violations, and the sign-off run on it passed every item but the record
row.

.. image:: ../doc/images/rlm_top_compact_congestion.png
   :width: 600
   :alt: Congestion map of the first layout's global route, run 36

The map, drawn by ``scripts/draw_congestion.py`` from the route stage's
report, marks the one edge over capacity in red over the macros (grey) and
the M7 bands (blue). The second layout's map has no mark.

Second layout
=============

The cause is cells standing where the wires cannot leave, which is what
routability-driven placement weighs, so the second layout added option
``routability`` (``-routability_driven`` in both global placements) and
changed nothing else. Padding was not needed, and the outline, the bands,
the spares and the fence are unchanged.

===========================================  ======================  ======================
Figure                                       First layout            Second layout
===========================================  ======================  ======================
overflow after the first pass                8,216 tracks            11,033 tracks on
                                                                     4,207 edges
overflow at the end                          1 track on 1 edge       0
usage over all layers                        28.6%                   28.6%
wire length                                  458,890 um              457,355 um
tightest area                                (149.3, 38.8) um, 100%  (144.8, 65.0) um, 99%
setup at placement (flow, SS)                +31.7 ps                +54.4 ps
setup at global route (flow, SS)             +5.7 ps                 +22.0 ps
hold at global route (flow, FF)              +2.5 ps                 +1.6 ps
===========================================  ======================  ======================

The placer's routing estimate fell from 1.53 to 1.36 of the target in the
top 1% of the die over its rounds. The first pass of the router now reads
more overflow, but the rip-up rounds clear it, and the tightest area moved
to group 2's channel at the passage. The second layout went on to
detailed routing and is the one signed off (record 38).
