.. ----------------------------------------------------------------------------
.. 035_compact_placement.rst : the compact derivative, synthesis and placement
.. ----------------------------------------------------------------------------

================================================================
Run 35: the compact derivative, first synthesis and placement
================================================================

Run 35 builds the compact derivative from release 2.2's patched copy (made
by ``make lp-eco-source``) in its slot of 167.616 x 104.76 um, with the
grade's layout options and three of its own: ``core=163.296x100.44``,
``density=0.72`` and ``utilization=59.0`` (``make compact-synth``, ``make
compact-place``). The starting utilization and the placement check's band
were stated in specification section 20.2 from the floorplan's figure,
before the first placement.

Synthesis
=========

Synthesis ran at 1.0 GHz with its script unchanged. The netlist is
byte-identical to the one that the hold ECO's level synthesizes from the
same copy (``build/lp_eco/synth``), so the sign-off netlist of both levels
is one file's content.

==========================================  ===============  ===============
Figure                                      Plan             Run 35
==========================================  ===============  ===============
cells                                       51,161           51,161
flip-flops                                  8,431            8,431
standard cells, LEF area                    about 7,393 um2  7,355.7 um2
macros, LEF area                            2,247.2 um2      2,247.2 um2
utilization at the floorplan                58.8%            58.5%
spare modules                               about 58         56, 81.6 um2
utilization with the spares                 59.3%            59.0%
==========================================  ===============  ===============

The floorplan's log gives the core as 3,024 sites by 372 rows and the die
as 17,559.5 um2. The stated figure of 59.0% with a band of one point holds
the netlist to within about 164 um2 either way.

Placement
=========

The placer's log at the first global placement gives the density at which
the cells start. Outside the two group bounds, 7,439.1 um2 of movable
cells (after the scan swap) stood on 11,275.9 um2 of free rows, a start
of 0.660 (GPL-1004), under the target of 0.72. Each group bound held
265.6 um2 of cells at 43.9% of its rows. The flow's density of 0.65 lies
below the start and could not have been met. The timing-driven placement
ended at a start of 0.677 with the lockup latches and repair buffers in.

===========================================  ========================================
Figure                                       Run 35
===========================================  ========================================
group bounds                                 x 2.16 to 31.47 um and 136.19 to
                                             165.46 um, y 12.96 to 90.96 um, 0 um
                                             beyond the blocks
spare modules                                56, 7 of them in gaps, 784 cells
south band of the fine grid                  x 18.7 to 89.0 um, y 2.2 to 37.4 um
farthest row point                           14.7 um from a module (target 15)
scan chains                                  8 of 1,060 or 1,061 flops, 3 lockup
                                             latches
pins                                         84 west, 84 east, 109 south
M7 bands                                     4.3 to 31.5 um and 136.1 to 163.4 um
setup at placement (flow)                    +31.7 ps at SS, ideal clocks
utilization after placement (flow)           65% of the core with macros
===========================================  ========================================

``make compact-check`` passed every item on this placement, the slot
(``core``, ``outline``), the utilization band and the new pin order item
among them. It failed on its three damaged cases as it must: two west-edge
ports swapped (``pin_order``), the layout stated against release 1.0's
core (``core`` and ``outline``), and the floorplan's netlist grown by 5%
(``utilization``, 61.3%). The copy with one spare module removed failed
the reach item (22.1 um). The early sign-off run on the placed DEF passed.

.. image:: ../doc/images/rlm_top_compact_spares.png
   :width: 600
   :alt: Spare modules of run 35 over the placed cells

The picture, drawn by ``scripts/draw_spares.py`` from the placed DEF, marks
each module in red over the placed cells, the macros and the M7 bands.
