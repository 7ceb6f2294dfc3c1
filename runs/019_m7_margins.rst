.. ----------------------------------------------------------------------------
.. 019_m7_margins.rst : M7 opened over the die margins in the abstracts
.. ----------------------------------------------------------------------------

=========================================
Record 19: M7 opened over the die margins
=========================================

The M7 bands hold a third of the tracks over the core, but 23 tracks fewer
than a third of the 2,762 over the die, which the top's buses cross
(design review G2). The block places no cell in the die margins, 2.160 um
wide on the west and east edges, so ``flow/views.tcl`` now also cuts the
margins out of each abstract's M7 blockage, less the width of any M7 shape
that the detailed abstract shows in them. This is a change of the views
alone. No layout stage ran again, and the three final DEFs and databases
are unchanged (commit d65fb62).

The detailed abstracts of all three layouts have no M7 shape in either
margin. The nearest lie at 2.616 um (releases 1.0 and 1.1) and 2.432 um
(the grade) on the west side, and at 174.126 um on the east side, all
inside the core. No release therefore has a shortfall to list, and the
grade needs no M7 routing blockage over the margins.

Count
=====

``make m7-tracks`` counts, from each release's LEF and the M7 track grid of
its final DEF, the tracks whose 0.032 um wire touches no M7 obstruction,
and requires 921. The three releases give the same result.

.. code-block:: text

   M7 grid    2762 tracks over the die, pitch 0.064 um, wire 0.032 um
   M7 shapes  3 obstructions, 0 pin shapes
   free          0.016 to    2.128 um    34 tracks
   free          4.304 to   32.976 um   449 tracks
   free        143.824 to  172.432 um   448 tracks
   free        174.608 to  176.720 um    34 tracks
   PASS  m7_tracks  965 free M7 tracks of 2762, 921 required

The counts before and after are listed below.

=========================  ======  ======
Opening                    Before  After
=========================  ======  ======
West margin                0       34
Bands                      897     897
East margin                0       34
Over the die               897     965
Share of the 2,762 tracks  32.5%   34.9%
=========================  ======  ======

The bands give 897 free tracks rather than the 898 whose centres they hold,
because the wire of the track at 143.760 um overlaps the blockage west of
the east band by 1 nm. The target blocks both margins of release 1.0's LEF
again with ``tests/cases/lef_m7_margins_blocked.sed`` each time it runs, and
requires the count to fail on it (897 free tracks). Blocking the west
margin alone gives 931 and passes, so the case blocks both.

The view check passed its 45 items on all three sets of views, and the
grade's LEF still equals release 1.0's (``make fast-lef``). ``make views``
took 4.0 minutes, and the count 0.1 s a LEF.

Not checked
===========

``make views`` rebuilt the SPEFs and the Liberty views because the
checkout's files were newer than them, and the rebuilt files were
identical. The scan_en reports and capture-mask lists were rebuilt too, and
their bodies were not compared with the earlier copies, whose headers carry
dates.
