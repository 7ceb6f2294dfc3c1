.. ----------------------------------------------------------------------------
.. 010_t312_eco.rst : T312 as a functional ECO on release 1.0's layout
.. ----------------------------------------------------------------------------

================================================
Run 10: T312 as a functional ECO on release 1.0
================================================

Release 1.1 adds T312 to each group (RLM block specification, section 7.3).
The top has already placed release 1.0, so the change is made by
``flow/eco.tcl`` on release 1.0's final database, from the RTL patch in
``eco/`` synthesized with the release's settings (specification, section 15).
Run 10 is ``make eco`` on the layout of run 7 and the patched RTL of commit
7c15959, followed by one whole sign-off run of ``signoff/rlm_top_eco.toml``
with ``--record``, which gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 937 changes
           note: clock_tree: frozen.except allows 42 changes
   PASS  equiv        6 of 6 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS rlm_top-eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The project's checks on the ECO layout passed as well: placement (15 items,
outline and group bounds among them), the scan shift through all eight
chains, the four-state reset simulation of the patched RTL, the shift
exception proof, the clock check and the cell check.

Finding the change
==================

Synthesis maps the whole flat design in an order that any RTL edit moves. Of
9,922 endpoints, 4,404 had cones of another structure in the new netlist,
although the RTL changed only in the indication units, the core bank and the
package. For example ``u_ingest1.error_count[0]`` took an AO21 where the
release has an AO221. Copying all of them would have replaced a third of the
logic. The ECO file therefore counts a cone as changed only when its leaves
differ (310) or when random simulation of both netlists gives other values
(5). The remaining 4,089 keep their release logic. Six ``u_mapper``
filter-valid bits are among the 310, because their new cones read one more
synchronizer output for the same function, and are copied although their RTL
did not change.

Failures on the way
===================

The first ECO layouts failed three checks, each of which led to a fix in the
ECO file.

* The sign-off equivalence check failed on 265 registers of the indication
  units. Their copied cones had been joined to release nets by name, but
  layout repair had moved inverters across two nets of the reset tree, whose
  names then carried the complement of their synthesized function. A release
  net is now reused only where the database gives it the new netlist's
  values, and every endpoint of the edited database is simulated against the
  new netlist before placement. That check stops the ECO when the reuse test
  is disabled.
* The frozen check failed with ``placement: 935 changes: _056755_
  (removed) ...`` and ``clock_tree: 42 changes:
  g_indication[0].u_indication.event_t312_expiry$_SDFF_PP0_ (added) ...``.
  These are the intended differences, and they are listed by name under the
  check's exceptions with their reason.
* The clock check failed at 81.9 ps of core_clk skew when new flops were hung
  on a net of the tree that feeds clock gates. New flops now take a leaf
  net, never such an earlier net, and at most four to a leaf where their
  clock has another leaf at hand.

Repair with the release's settings added about 170 hold buffers to ends that
already met the 10 ps margin. Only ends that miss the margin are now
repaired, with the release cells locked and repair limited to the cells of
failing paths.

Results
=======

The table compares release 1.0 (run 7) with the ECO layout. Timing and IR
drop are the sign-off command's, skew, insertion delay and the cell shares
the project's checks'. Skew and insertion delay are the worst over SS, TT
and FF.

===================================  ======================  ======================
Figure                               Release 1.0 (run 7)     ECO (run 10)
===================================  ======================  ======================
Cells added, removed                 --                      1,445, 937
Cells resized, moved                 --                      0, 0
Nets rerouted                        --                      3,693
Registers                            8,383                   8,425
Scan chains                          8 of 1,047 or 1,048     8 of 1,053 or 1,054
Lockup latches                       3                       3
Setup WNS at SS, TNS                 +25.2 ps, 0             +25.2 ps, 0
Hold at FF, both modes               +7.7 ps                 +7.7 ps
core_clk skew, insertion             41.3 ps, 304.4 ps       41.5 ps, 304.8 ps
fe1_clk skew, insertion              39.8 ps, 312.5 ps       39.7 ps, 312.3 ps
fe2_clk skew, insertion              41.0 ps, 334.9 ps       41.1 ps, 334.9 ps
ring_clk skew, insertion             2.7 ps, 286.7 ps        2.6 ps, 286.7 ps
Hold cells                           3,871 (2.77%)           3,885 (2.76%)
SLVT cells                           9.67%                   9.70%
Placed cells                         57,976                  58,484
Wire length                          356,325 um              366,620 um
Global-route overflow                172 tracks (full)       2 tracks (incremental)
Router violations, DRC               0, pass                 0, pass
Static IR drop (estimate)            1.43%                   1.43%
===================================  ======================  ======================

The 42 new flops went into the chains in front of flops on their own clock
leaf, and 77 flops then moved across the ends of neighbouring chains to
balance them, so the chains still differ by one flop and no lockup latch was
added. The new core bank flops hang on the two ``Gn_T310`` gate leaves and the
indication unit flops on four core_clk leaves next to the units' registers.

The ECO's global routing reports overflow only for the nets that it routes
again: 5 tracks after placement and 2 after repair, both cleared by detailed
routing. The release's 172 tracks over the inner macro columns remain in the
release layout and were not changed, since the ECO cannot move the floorplan.

Run time
========

``make eco`` takes 2.3 minutes on eight threads: about 40 s to compare the
netlists, 43 s for repair, 12 s for global and detailed routing, and the
rest for loading, the GDS and extraction. The full rebuild of release 1.0,
synthesis to GDS and SPEF, took 4.6 minutes in the clean-checkout run of
commit 404b2de (``make signoff``'s layout step). The ECO saves less time
than it keeps: its value is that the top's placement of the block stays
valid. The whole sign-off run of the ECO configuration took 21.4 minutes.

Not checked
===========

The comparison of cones is a random simulation, not a proof. The sign-off
equivalence check of the final netlist against the new one is the proof. The
paths of the ECO file for removed registers, new clock gates, changed output
ports and new registers inside a group bound were tried only on a test patch
outside the repository, and its retry after the router's DRT-1231 has never
run. The exception list of the frozen check is tied to this run's cell names
and must be copied again from ``build/eco/final/changes.rpt`` when the patch
or the ECO file changes.
