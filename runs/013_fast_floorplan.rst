.. ----------------------------------------------------------------------------
.. 013_fast_floorplan.rst : a passage between the macro rows, tie cells
.. ----------------------------------------------------------------------------

=================================================================
Runs 13 and 14: a passage between the macro rows, and tie cells
=================================================================

Release 1.0's global route ended with 172 tracks of overflow (run 7), and
run 12 put the grade's netlist on the same floorplan with 166. Runs 13 and
14 change the floorplan so that the global route of the grade ends with
none before detailed routing starts. Both were built through the final
stage from the working tree ahead of commit dc3bd58, run 13 with the
passage alone and run 14 with the tie cells as well. ``make fast-layout``
from commit aec817f with ``FAST_OPTIONS = row_gap=10.8`` and
``row_gap=10.8 tie_bounds=1`` rebuilt both with the same final DEFs (sha256
``cf8a2649b822044b`` and ``1293eb3a495b7a8f``).

Cause
=====

Over a macro M1 to M4 are blocked, M7 lies in the band and M8 carries
power, so M6 is the only horizontal signal layer there, and a third of its
tracks go to the power straps. Each group's channel lies between its two
macro columns, and every net from the channel to the estimator crosses the
inner column on M6. In run 12, 164 of the 166 tracks were horizontal on M6
over the inner columns, between 41 and 57 um from the die's south edge,
where the read data of the two rows meets on its way to the lanes at the
centre. Moving a block out from under its band would add no track, since
M6 is the only layer over the macro wherever it sits.

Passage between the rows
========================

Run 13 parts the two macro rows of each block by 10.8 um (five steps of
the 2.16 um macro grid), which opens a passage from the channel to the
centre at the height where the nets meet. Over the passage M2, M4 and M6
all run horizontally. The block is 78.0 um tall and stays centred, with its
rows at 17.28 to 50.88 um and 61.68 to 95.28 um. The passage keeps 2 um
from each macro and holds 25 rows, which the group bound takes in, so the
bound needs no rows above or below the block. The pins, the bands, the
columns' x positions and their orientation stay as in release 1.0.

The overflow fell to 15 tracks, all at the pin edges of the inner columns.
The nets named in the report were the write-mask pins of the macros, which
are tied high. Synthesis drives each group's 256 mask pins from one tie
cell, and placement repair splits it into one tie cell for each pin. Those
cells joined no group bound, because the bound took only cells of the type
CORE, and they were placed east of the inner columns. For example the tie
cell of ``u_buffer1.g_bank[0]``'s ``wmask_in[40]`` stood at x = 35.7 um,
past the inner column (24.6 to 33.0 um), for a pin on the channel side of
the outer column at 14.6 um, so its wire crossed the inner column on M6.

Tie cells at their pins
=======================

Run 14 lets the tie cells join their group's bound when they drive only
that group's macros, and moves each onto its pin before legalization, which
puts it on the nearest free site in the channel. The bound's log reports
512 tie cells moved at each legalization. The global route then ended with
no overflow on any layer.

=====  ===============================  =====================  ===========  ======
Run    Floorplan                        Overflow, first route  After route  Hold at
                                        (tracks, M4 / M6)      setup (ps)   FF (ps)
=====  ===============================  =====================  ===========  ======
12     release 1.0                      166 (2 / 164)          +26.6        +8.9
13     passage of 10.8 um               15 (0 / 15)            +17.9        +9.6
14     passage and tie cells at pins    0 (0 / 0)              +15.7        +8.8
=====  ===============================  =====================  ===========  ======

The figures of the last two columns are the flow's own, after extraction.
The router's layer table of the first global route before and after:

.. code-block:: text

   run 12
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              387462         71273           18.39%             0 /  0 /  0
   M3              600089        180388           30.06%             0 /  0 /  0
   M4              449351        159837           35.57%             1 /  0 /  2
   M5              461975         90837           19.66%             0 /  0 /  0
   M6              254548         86461           33.97%             1 /  0 / 164
   M7              205536         34213           16.65%             0 /  0 /  0

   run 14
   M2              388433         70724           18.21%             0 /  0 /  0
   M3              599676        180993           30.18%             0 /  0 /  0
   M4              449502        160543           35.72%             0 /  0 /  0
   M5              460794         90573           19.66%             0 /  0 /  0
   M6              254544         77955           30.63%             0 /  0 /  0
   M7              205536         34748           16.91%             0 /  0 /  0

M6 demand fell by 8,506 track lengths, 9.8%, while the total wire length
stayed within 1%. The maps of runs 13 and 15 follow (run 15 has the same
floorplan as run 14 and also no overflow). Run 12's map is in record 12.

.. image:: ../doc/images/rlm_top_fast_congestion_run13.png
   :width: 600
   :alt: Global-route overflow of run 13 at the pin edges of the inner columns

.. image:: ../doc/images/rlm_top_fast_congestion_run15.png
   :width: 600
   :alt: No global-route overflow in run 15

Timing trial and what it found
==============================

Run 13's final layout was timed by the sign-off command alone (``--only
slack,electrical,clocks``). Setup passed with +25.4 ps at SS and hold with
+9.2 ps at FF, and the clock check passed, but 10 pins broke the library's
slew limit at SS by up to 1.8 ps:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 436 s
           fail slew/func/SS: 10 pins over; worst load_slew8823/A 0.3218 ns
           (at most 0.32), rebuffer305/A 0.3211 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 437 s
   PASS  clocks       19 of 19 items passed, 1018 s

The flow's own report had no slew violator, so the sign-off extraction
reads slews a few ps above the flow's estimate. Record 15 takes this up.

Not checked
===========

Runs 13 and 14 were not signed off as a whole. Detailed routing of both
ended with 0 violations. The congestion maps mark gcell edges, each grown
to half a micron so that it shows.
