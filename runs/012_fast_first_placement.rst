.. ----------------------------------------------------------------------------
.. 012_fast_first_placement.rst : first synthesis and placement at 1.1 GHz
.. ----------------------------------------------------------------------------

=================================================
Run 12: first synthesis and placement at 1.1 GHz
=================================================

Run 12 is the first build of the 1.1 GHz grade (RLM block specification,
section 16): release 1.1's RTL, the copy that ``make eco-source`` patches,
synthesized at a core period of 909.091 ps with release 1.0's script, then
placed on release 1.0's floorplan with the release's stage scripts and no
layout option, from the working tree ahead of commit dc3bd58. ``make
fast-layout FAST_OPTIONS=`` from commit aec817f rebuilt it with the same
routed DEF (sha256 ``a3cbdac5dba1c2ca``). It was taken on through global and detailed routing to
read the congestion, which record 13 takes up.

Synthesis
=========

Synthesis reports the cell area with the macros at their Liberty area of
275.188 um2 each, so the standard-cell area is the total less 2,201.5 um2.
The floorplan's starting utilization gives the same figure against the
frozen core of 18,295.7 um2.

==================================  ============  ============  ============
Figure                              Release 1.0   Release 1.1   Run 12
                                    (1.0 GHz)     (1.0 GHz)     (1.1 GHz)
==================================  ============  ============  ============
cells                               50,540        50,522        52,810
flip-flops                          8,383         8,425         8,425
standard-cell area                  7,284.1 um2   7,312.0 um2   7,488.6 um2
starting utilization                52.1%         --            53.2%
==================================  ============  ============  ============

The placement check's band ends at 54%, which allows 7,632.5 um2 of cells
(specification, section 16.3). The new period costs 176.6 um2 over release
1.1's netlist at 1.0 GHz, and 143.9 um2 (about 490 flop bits before scan)
remain for any later register stage. Synthesis estimated the 909 ps met
with 1 ps to spare once its layout estimate was counted. Its raw worst path,
before repair and with wires by fan-out, was the lane product stage at
-209 ps (``u_estimator.g_lane[1].u_lane.pilot[25]`` to ``im_high[23]``).

Path classes at placement
=========================

``make fast-path-classes`` (``scripts/report_path_classes.tcl``) takes the
worst setup path to every endpoint at SS in functional mode, with the scan
flops, clock gates, 5% derates and 27.3 ps of uncertainty in, and gives the
worst slack of each class. Clocks are still ideal at placement, so the
trees' own cost comes later. The table gives the placed figures on release
1.0's floorplan and, from run 13, on the floorplan with a passage between
the macro rows. The last column is the fix chosen for the class.

==================  =======  =======  ==========================================
Class               Run 12   Run 13   Fix chosen
                    (ps)     (ps)
==================  =======  =======  ==========================================
mapper              +34.3    +19.5    synthesis at the new period, then repair
                                      (sizing, buffering, SLVT swap)
lane products       +35.7    +24.1    as the mapper
estimator sums      +44.3    +32.6    as the mapper
indN_ready ports    +47.7    +35.7    repair after the trees (S1); the
                                      registered select held back
lane sums           +54.2    +33.5    as the mapper
read data to lanes  +105.4   +176.3   none
indication units    +144.6   +96.7    none
macro inputs        +162.6   +161.6   none
arbiter (grant)     +169.4   +140.9   none
crossings           +169.5   +155.2   none, bounds of one core period
indication outputs  +202.6   +164.7   none
macro read          +603.0   +610.0   none
pilot ports         +623.1   +614.1   none
==================  =======  =======  ==========================================

No class fails at placement, and 161 endpoints (run 12) and 432 (run 13) lie
within 50 ps, nearly all in the mapper and the lane products. The worst
port path is ``ind1_ready`` into the stream registers of
``g_indication[0]``, which plan S1 expected to fail by about 60 ps at the
new budget of 431.8 ps. It stays positive because the ready input drives
only the load enable of the stream registers and the queue pops, which
repair sizes after the trees. The registered select over two output words
was therefore not made. Run 13 placed 13 to 21 ps tighter than run 12 in
the core classes. The cause was not isolated, and after routing the two
stood 9 ps apart (record 13).

The trees then cost about 38 ps at SS. After them run 13 stood at -18.1 ps
before repair and +16.8 ps after it (the tree stage's slack report and
log), with the worst path in the indication stream registers during repair
and in the mapper after it.

Routing on release 1.0's floorplan
==================================

The global route of run 12 ended with 166 tracks of overflow on 166 gcell
edges, 164 of them horizontal on M6 over the inner macro columns, as in
release 1.0. Detailed routing cleared them (0 violations). The flow's own
timing after extraction gave +26.6 ps of setup and +8.9 ps of hold at FF.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              449351        159837           35.57%             1 /  0 /  2
   M6              254548         86461           33.97%             1 /  0 / 164
   Total          2358961        623009           26.41%             2 /  0 / 166

The map below, drawn by ``scripts/draw_congestion.py`` (the script behind
``make fast-congestion-map``) from run 12's report, marks each edge over
capacity.

.. image:: ../doc/images/rlm_top_fast_congestion_run12.png
   :width: 600
   :alt: Global-route overflow of run 12 over the inner macro columns

Not run
=======

Run 12 was not signed off. Its layout differs from the grade's final one
only in the floorplan options, which record 13 decides.
