.. ----------------------------------------------------------------------------
.. 008_hold_closure.rst : hold closure of the three known risks, run 7
.. ----------------------------------------------------------------------------

==================================================
Record 8: hold closure of the three known risks
==================================================

The requirements name three hold risks: the macro pins at the fast corner,
scan shift across the four clock trees, and the pilot buses on M5 and M6.
This record takes them in turn on run 7's final layout (database sha256
``408b12429850af19``, SPEF ``2bc3779b1ad4e711``), measured with
``make hold-risks`` (``scripts/report_hold_risks.tcl``). The target times
func at FF and shift at SS, TT and FF, one corner and mode a session, each
reading only its corner's Liberty files, the mode's constraints and the
extracted SPEF. A session fails when an input is missing, when a routed net
has no parasitics or when a query finds nothing. It judges no slack, since the
sign-off run does that. The four sessions took 17 s on four threads.

Slacks carry the constraints' derates and the 10 ps hold uncertainty. A hold
cell is an instance named ``hold<N>``, as in the cell check. Run 7 has 3,871
of them (236.5 um2, 2.77% of the cell area). The worst hold slack over all
endpoints is +8.2 ps at FF in both modes by the report's own timing, and
+7.7 ps in the sign-off run. It is +25.9 ps at SS and +16.4 ps at TT in
shift.

All macro figures rest on the macro's typical-only Liberty view, read at
every corner with a 10% cell-delay derate. The view's hold constraint of
50 ps is a flat value that the derate does not touch, so the margins at the
macro pins are estimates.

1. Macro pins at the fast corner
================================

Each macro's write pins (64 ``wdata_in``, seven ``waddr_in`` and ``wen_in``)
are checked against ``wclk``, which hangs on a leaf of its group's front-end
tree, and its read pins (seven ``raddr_in`` and ``ren_in``) against ``rclk``
on a core_clk leaf. ``wmask_in`` is tied off. No pin lies within 10 ps of its
limit at FF. The figures of each macro are listed below. The hold cells are
those in the fan-in cone of the write pins, and the mean number on the worst
hold path into each write pin. The clock columns give the arrival at the
macro's clock pin minus the earliest arrival at a register that launches into
it.

===============  ======  ======  ===========  =========  ======  ======
Macro            Write   Read    Write cone   Cells per  wclk    rclk
                 worst   worst   hold cells   write pin  after   after
                 (ps)    (ps)    (um2)        (mean)     (ps)    (ps)
===============  ======  ======  ===========  =========  ======  ======
group 1, bank 0  +22.6   +46.9   190 (13.7)   2.64       26.7    14.2
group 1, bank 1  +32.7   +42.8   159 (11.9)   2.21       10.9    17.5
group 1, bank 2  +32.7   +48.3   183 (13.5)   2.54       17.9    8.2
group 1, bank 3  +30.2   +45.9   158 (11.9)   2.19       13.4    19.2
group 2, bank 0  +30.5   +41.7   145 (12.0)   2.00       15.0    11.0
group 2, bank 1  +27.6   +41.5   123 (10.2)   1.69       7.4     6.5
group 2, bank 2  +23.3   +44.0   195 (15.2)   2.69       31.7    18.1
group 2, bank 3  +21.2   +61.7   134 (11.0)   1.85       7.8     8.9
===============  ======  ======  ===========  =========  ======  ======

The cones of all 640 macro inputs hold 560 hold cells (40.8 um2), against 596
(46.9 um2) in run 6. A cell that feeds several macros, such as an address
bit, counts once here and once for each macro in the table. The worst write
path passes 1.7 to 2.7 hold cells on average and 8 at most, close to the two
per input that the RLM block specification, section 11, plans. The write
clock reaches a macro 7.4 to 31.7 ps after its earliest launching register,
which the hold cells cover. The launching registers of each group span
10.5 ps (group 1) and 9.7 ps (group 2) of clock arrival.

2. Scan shift across the trees
==============================

In shift mode each functional tree hangs from its clock mux, and every
register is assigned to a tree by tracing its clock up through buffers,
inverters and clock gates. The latency from the mux output to the register
clock pins is listed below as the mean with the range, in ps.

========  =========  ======================  ======================  ======================
Tree      Registers  SS                      TT                      FF
========  =========  ======================  ======================  ======================
core_clk  6,623      205.5 (192.7 to 234.1)  149.5 (140.0 to 175.6)  117.7 (109.0 to 142.8)
fe1_clk   788        212.1 (204.4 to 235.5)  155.9 (149.9 to 174.5)  124.0 (118.7 to 140.4)
fe2_clk   788        240.3 (229.4 to 255.4)  179.2 (168.6 to 194.2)  144.0 (133.9 to 159.1)
ring_clk  187        224.9 (223.7 to 226.4)  164.3 (163.1 to 165.8)  128.9 (127.5 to 130.2)
========  =========  ======================  ======================  ======================

The tree means lie within 34.8 ps of each other at SS, 29.7 ps at TT and
26.3 ps at FF, and all registers within 62.6 ps at SS. fe2_clk is the
latest tree, as in func mode, where its insertion delay is 334.9 ps at SS.

Shift mode times only three paths from one tree to another, the three chain
crossings. Each passes a lockup latch, which hands its bit on half a scan
period after the launching edge, so the path out of each latch has about
5 ns of hold slack. The shift constraints' hold exceptions remove every other
crossing (RLM block specification, section 9.3). The crossings are listed
below with the hold slack into and out of each latch, in ps.

===================  ========  ========  =======================  ===========================
Latch                From      To        Into, SS / TT / FF       Out of, SS / TT / FF
===================  ========  ========  =======================  ===========================
``scan_lockup_6_0``  core_clk  fe1_clk   +45.3 / +28.4 / +15.1    +4992.7 / +4990.9 / +4989.7
``scan_lockup_7_1``  fe1_clk   fe2_clk   +48.6 / +29.7 / +18.5    +5051.6 / +5027.2 / +5009.9
``scan_lockup_7_2``  fe2_clk   ring_clk  +61.7 / +38.0 / +24.3    +5163.2 / +5102.3 / +5069.8
===================  ========  ========  =======================  ===========================

A hold cell counts as needed in a mode when the worst hold path through it
in that mode would miss hold without the hold cells on that path. It is
needed in shift only when func at the same corner does not time its path or
would keep at least 10 ps without them. The counts at FF are listed below.

=====================================  ======
Hold cells at FF                       Count
=====================================  ======
all                                    3,871
needed in func                         1,080
needed in shift                        1,035
needed in both modes                   1,033
needed in shift, func within 10 ps     1
needed in shift only                   1
needed in neither mode at FF           2,789
=====================================  ======

The one shift-only cell is ``hold5993`` (HB2xp67, 0.07 um2), on the path from
``scan_in[2]`` to the first flop of its chain, which func does not time for
hold. The 2,789 cells needed in neither mode at FF lift paths from just above
0 ps to the flow's 10 ps hold margin, or are needed at SS or TT, which this
count does not look at.

3. Pilot buses on M5 and M6
===========================

Each pilot bus enters at its own edge, crosses the outer macro column and is
captured by its ingest unit's input registers in the channel. The read data
runs from the macros to the read registers beside them and, rotated, to the
estimator lanes. The hold figures at FF are listed below. The scan hops from
the read registers into the estimator are left out.

=====================================  =========  ==========  ==========
Paths                                  Endpoints  Worst (ps)  Hold cells
=====================================  =========  ==========  ==========
fe1 pilot ports to registers           82         +18.0       81 (4.9 um2)
fe2 pilot ports to registers           82         +11.1       84 (5.8 um2)
group 1, macros to read registers      256        +150.8      0
group 1, read registers to estimator   128        +73.2       0
group 2, macros to read registers      256        +162.9      0
group 2, read registers to estimator   128        +56.6       0
=====================================  =========  ==========  ==========

The pilot paths now end in the channel, so their wires are short and they
take more hold cells than in run 6 (21 and 57 cells). The layers of these
nets are listed below, from the routed database, in um.

=====================================  =====  =======  ======  ======  ======  ======  ======  =====
Nets                                   Count  Total    M2      M3      M4      M5      M6      M7
=====================================  =====  =======  ======  ======  ======  ======  ======  =====
fe1 pilot, ports to registers          259    1,639    117     411     455     223     433     0
fe2 pilot, ports to registers          262    1,681    131     417     530     163     440     0
group 1, read registers to estimator   771    15,703   1,006   2,614   3,173   3,047   5,432   432
group 2, read registers to estimator   770    15,805   825     2,510   3,162   3,281   5,598   430
=====================================  =====  =======  ======  ======  ======  ======  ======  =====

The pilot nets run 36 to 40% of their length on M5 and M6 and none on M7.
The read data to the estimator runs 54 to 56% on M5 and M6. In the repaired global route,
79 gcell edges are over capacity. None of them carries a pilot net, and 8
(group 1) and 5 (group 2) carry read data to the estimator, all horizontal
over the inner macro column with at most 7 tracks used of 6. Detailed routing
ended with no violation.

Not measured
============

Hold at the macro pins and on the pilot buses at SS and TT, crosstalk on
hold, and the capture cycle (test_mode 1, scan_en 0), which is not a timed
mode (RLM block integration notes, section 4). The global-route overflow by
layer is inferred from place and direction (run 7). Every margin at the macro
pins rests on the macros' typical-only view and is an estimate.
