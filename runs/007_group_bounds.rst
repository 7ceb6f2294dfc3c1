.. ----------------------------------------------------------------------------
.. 007_group_bounds.rst : group bounds at the macro blocks, fixed outline
.. ----------------------------------------------------------------------------

===================================================
Run 7: group bounds at the macro blocks, fixed die
===================================================

Run 6 placed each group's read registers 41 to 88 um from their macros, and
the flow had no bound that held a group's logic at its block. Each macro's
64 read bits therefore crossed the inner macro column, and the macro's write
clock leaf served registers far from it. The outline was also derived from
whatever netlist the floorplan read.

Run 7 is ``make signoff`` of commit a58806d with the fixes below. It took
22.8 minutes on eight threads, synthesis included, and gave SIGNOFF PASS with
every project check passing.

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

A second whole sign-off run with ``--record`` on the same layout gave the same
figures in 15.7 minutes and wrote them to ``runs/signoff.csv``. CI
(``.ci/run``) passed all 10 steps on a clean clone of commit 05541ea with an
empty home folder in 11.4 minutes.

Measurement before the change
=============================

``make report-data-flow`` (``scripts/report_data_flow.tcl``) follows each
macro's read data forward to the registers that capture it and each input
back to the registers that launch it, and counts the nets that cross the
edge of each group's block. The block is the strip from the core edge to the
block's inner edge, 4.86 um above and below the macros. On run 6's layout,
rebuilt from commit 0491bba, it gave the figures in the first column of the
table at the end of this record. Of the nets leaving group 1's block, 262
ended at its own read registers outside the block, and only 73 reached the
estimator.

The placement check's new item ``group_bounds`` failed on that layout:

.. code-block:: text

   FAIL  group_bounds  350 of 451 registers of u_buffer1 and u_ingest1 outside,
         up to 45.9 um (u_buffer1.g_read[0].held[18]); 262 of 451 registers of
         u_buffer2 and u_ingest2 outside, up to 98.0 um (u_ingest2.beat_count[1])

Fixes
=====

The floorplan script now sets the frozen die (176.742 x 110.43 um, core
172.422 x 106.11 um), and the placement check's item ``outline`` holds it.

Each group gets a fence (specification, section 10.3), filled by query. Five
trial layouts, each built in a scratch folder from the working tree and taken
through detailed routing, decided its shape. They are not commits.

=====  ===============================================  ========  ===========  ======
Trial  Change                                           Overflow  Setup at     Hold
                                                        (tracks)  route (ps)   cells
=====  ===============================================  ========  ===========  ======
a      fence holds the whole ingest unit, 10.5 um       361       +3.5         4,681
       beyond the block
b      run descriptors left free, 3.0 um beyond         260       +18.6        3,679
c      as b at 30% density, 6.8 um beyond               349       +19.4        4,370
d      b, and added cells join the fence by their       183       +19.1        3,868
       loads
e      d, and the pilot buffer kept in synthesis,       173       +15.9        3,871
       4.9 um beyond (run 7)
=====  ===============================================  ========  ===========  ======

Trial a put the 552 descriptor bits, which the estimator reads through its
run select, into the fence, and their read wires crossed the inner column.
The global route before repair missed setup by 314 ps. In trial b the hold
buffers at the macro inputs, which repair adds outside any group, were
legalized outside the fence, so write paths left the channel and came back.
A larger fence (trial c) did not lower the overflow. Trial d lets a new cell
join the fence when all its loads are in it. In trial d synthesis still
merged the bank rotation with the estimator's group select into complex
gates fed by both groups' read registers, so all 256 read register bits of
each group left the block and met at gates near the die's centre. Synthesis
now keeps the pilot buffer's ports while it optimizes and writes the netlist
flat with the same register names. The rotation then stays inside the fence
and 128 rotated bits leave it.

scan_en is held by case analysis in both modes, so repair saw no slew on its
tree. In trial a its worst slew was 346 ps at SS against the library's
320 ps. The flow now frees scan_en for the repair of slew at placement and
after global routing. In run 7 the worst slew of the tree is 261.2 ps at SS
(``make scan-enable-report``).

The placement check also followed the scan chains only through cells named
BUF, INV and HB, and in trial e it stopped at a CKINVDCx20 that repair had put
on a chain. It now follows the clock inverters too.

Overflow
========

The global router reports overflow by gcell edge and direction, not by layer.
Over a macro M1 to M4 are blocked and M7 lies in the band, so horizontal
overflow there is on M6 and vertical overflow on M5. In run 7 all but 5 of
the 172 tracks of overflow lie over the inner macro columns (88 over group
1's, 80 over group 2's), horizontal, so on M6. None is vertical, so M5 has
none. Repair on the global routes brought it to 79 tracks, and detailed
routing ended with 0 violations. The cause is the channel's traffic to the
centre of the die: every net between the channel and the estimator crosses
the inner column, where M6 is the only horizontal layer and a third of its
tracks go to the power straps. Run 6 had the read registers outside the
block, so its crossing nets were spread over the die's height. The global
route is therefore no longer free of overflow before detailed routing, which
is a cost of the fence.

Results
=======

The figures below compare run 6 with run 7. Sign-off figures are from each
run's whole sign-off run, the distances and crossings from
``make report-data-flow``, and the hold cells at the macro pins from
``make hold-risks`` (FF, func). Power and IR drop rest on the macros' stated
power and are estimates.

============================================  ==================  ==================
Figure                                        Run 6               Run 7
============================================  ==================  ==================
Read registers from macro pins, mean / max    45.3 / 87.7 um      12.2 / 58.0 um
Launching registers to write pins, mean/max   36.8 / 154.5 um     30.1 / 70.5 um
Read address registers to macro pins, mean    90.3 um             95.4 um
Group registers outside their block           612                 0
Nets leaving block 1 / block 2                500 / 542           261 / 305
... reaching estimator registers              73 / 225            146 / 148
Global-route overflow, first / repaired       29 / 29 tracks      172 / 79 tracks
... of it horizontal over macros (M6)         23 / 23             168 / 76
Hold cells, all                               3,688 (2.69%)       3,871 (2.77%)
Hold cells in the macro pins' fan-in          596 (46.9 um2)      560 (40.8 um2)
Setup WNS at SS                               +23.8 ps            +25.2 ps
Hold at FF, func / shift                      +9.1 / +9.3 ps      +7.7 / +7.7 ps
Worst skew, worst insertion delay             61.5 ps, 304 ps     41.3 ps, 334.9 ps
Wire length                                   354,178 um          356,325 um
Workload power (estimate)                     65.5 mW             65.7 mW
Static IR drop (estimate)                     1.63%               1.43% (10.0 mV)
Synthesized / placed cells                    50,269 / 57,463     50,540 / 57,976
============================================  ==================  ==================

In run 7 the 146 nets from group 1's block to the estimator are the 128
rotated read bits, the 15 bits of the run and beat counts, and 3 read
register bits that reach the estimator directly. The read address still
crosses the die, because the estimator launches it from its own registers
(specification, section 3.2). The worst insertion delay, 334.9 ps on fe2_clk
at SS, has 15 ps left to the 350 ps limit.

Not checked: overflow by layer is inferred from the place and direction, not
read from the router. The trials were not kept and are not reproducible from
a commit.
