.. ----------------------------------------------------------------------------
.. 015_fast_signoff.rst : slew headroom and the grade's whole sign-off
.. ----------------------------------------------------------------------------

================================================
Run 15: slew headroom and the grade's sign-off
================================================

Run 13's timing trial found 10 pins over the library's slew limit of 320 ps
at SS by up to 1.8 ps, which the flow's own report did not show (record
13). Run 15 is ``make fast-layout`` with ``FAST_OPTIONS = row_gap=10.8
tie_bounds=1 slew_margin=5``: repair_design keeps 5% of each
slew limit in hand at placement, after the trees and on the global routes.
The global route ended with no overflow, detailed routing with 0
violations, and the flow's own timing after extraction with +18.7 ps of
setup at SS and +8.8 ps of hold at FF. Its final DEF is the same as that of
a rebuild from commit c5ecc4f (sha256 ``ad13715c136291ea``).

Sign-off
========

One whole run of ``signoff/rlm_top_fast.toml`` took 19.6 minutes on eight
jobs. Every check of the layout passed, the electrical one with a worst
slew of 253.3 ps at SS. The bench failed two of its twelve runs, and the
coverage, mutation and netlist runs failed with them:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  bench        17 of 19 items passed
           fail run/test=noise,period_ns=0.909091: BENCH FAIL group 1 event
           6000001a, model 2000001b, after: [14836435]
           fail run/test=stall,period_ns=0.909091: BENCH FAIL group 1
           resource 0 lies at a threshold in a run without reports
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      20 of 24 items passed
   SIGNOFF FAIL rlm_top_fast (not signed off): 24 passed; failed: bench,
   coverage, mutants, gatesim, record

The figures against release 1.1's (run 10) are listed below.

===================================  ==============  ==============
Figure                               Release 1.1     Run 15
===================================  ==============  ==============
core period                          1.000 ns        0.909 ns
setup slack at SS                    +25.2 ps        +24.2 ps
hold slack (FF)                      +7.7 ps         +8.9 ps
worst clock skew (sign-off)          --              38.8 ps
static IR drop, worst rail           1.43%           1.62% (VSS)
workload power at TT (estimate)      65.7 mW         68.5 mW
placed cells                         58,484          60,643
standard-cell area                   8,585 um2       8,769 um2
===================================  ==============  ==============

The worst setup path is the port path ``ind1_ready`` into
``g_indication[0].u_indication.ind_data[10]`` (+24.2 ps), then the lane
products (+27.3 ps) and the mapper (+30.4 ps). The power rests on the
stated 2.5 mW for each macro and is an estimate.

The bench's two runs
====================

The noise run aims T312 requests at given core cycles around a frame strobe
and checks each event's stream time to 10 ps against a reference computed
from the core period, taking ring_clk and core_clk as locked (the bench's
own comment). The bench's files set a 1 ps time precision, so
``#(0.909091 / 2.0)`` waits 455 ps and the core clock runs at 0.910 ns,
which the sign-off command's own bench item reports ("the runs applied
0.91 ns"). Eleven core cycles then take 10.01 ns against the ring's 10 ns,
the aim drifts by 10 ps a ring cycle, and requests reach other cycles than
the model is told. The compiled bench of this run was run at other periods
with seed 1 to test this:

===========  ===================  ================
Period (ns)  Ring cycle in core   noise run
             cycles (as run)
===========  ===================  ================
1.0          10                   pass
0.5          20                   pass
0.8          12.5                 15 failures
0.625        15.97 (0.626 ns)     122 failures
0.91         10.99                20 failures
0.909091     10.99 (0.910 ns)     164 failures
===========  ===================  ================

The run passes only where the two clocks stay locked. A build of the same
sources with a 1 fs precision (``--timescale-override``) still failed, by
13 to 30 ps against the 10 ps tolerance, because 0.909091 ns is not 10/11
ns and the error grows over the run. The stall run fails with seed 1, the
sign-off command's seed: a resource of group 1 lies within 0.3 dB of
a threshold in a run without reports, so the bench cannot tell which flag
is right. The default seed passes at 0.909091 ns, and seed 1 passes at
1.0 ns. The other ten runs pass, the workload at 256 cycles a grid.

The bench is locked for the grade, so the two runs stand in ``tb/pending``
with their figures, and coverage, mutants and the two netlist runs, which
need every bench run to pass, stand there with them. The grade's RTL is
release 1.1's, whose configuration passes all four at 1.0 GHz (run 11).

Project checks
==============

The project's checks on run 15's layout (``make signoff-fast-*``) all
passed: placement (15 items), the LEF comparison with release 1.0
(outline, 279 pins and 32 obstruction statements equal), the scan shift
through all eight chains of 1,053 and 1,054 flops, the four-state reset
simulation (8 items), the shift exception proof (3,570 capture pins), the
clock check and the cell check. The clock check gives the figures below,
each corner timed alone with the extracted SPEF.

=========  ===================  ===================  ===================
Domain     SS insertion / skew  TT insertion / skew  FF insertion / skew
           (ps)                 (ps)                 (ps)
=========  ===================  ===================  ===================
core_clk   281.5 / 37.9         211.9 / 36.9         173.3 / 36.1
fe1_clk    283.3 / 30.5         209.1 / 21.1         167.5 / 16.2
fe2_clk    279.3 / 24.2         206.3 / 18.9         165.7 / 16.7
ring_clk   259.1 / 14.5         187.8 / 10.6         147.2 / 8.3
=========  ===================  ===================  ===================

Hold cells take 2.91% of the standard-cell area (4,207 cells) and SLVT
12.92% of the cells (7,837, 8.42% of the area), against 8% and 32%.

The three known hold risks were reported again by ``make
fast-hold-risks``: at FF the write pins of the macros have at least
+16.8 ps of hold slack, with 547 hold cells in the fan-in of all macro
pins (560 in release 1.0); in shift mode the four trees' means lie within
11.5 ps of each other; the pilot ports have at least +13.7 ps, with 194
hold cells on their paths, and no gcell edge over capacity on the pilot or
read nets.

Path classes after routing
==========================

``make fast-path-classes FAST_STAGE=final`` on the extracted layout gives
the flow's own figures by class, which lie a few ps below the sign-off
command's.

==================  ==========  =========  =======
Class               Worst (ps)  Endpoints  < 50 ps
==================  ==========  =========  =======
lane products       +18.7       1,216      160
mapper              +24.1       2,969      148
indN_ready ports    +24.3       93         23
lane sums           +34.8       852        12
estimator sums      +38.0       1,910      7
indication units    +47.3       2,495      1
macro inputs        +138.5      640        0
crossings           +155.7      1,374      0
read data to lanes  +156.3      124        0
==================  ==========  =========  =======

Recording run
=============

The whole run above was made before ``tb/pending`` listed the two bench
runs. A second whole run on the same layout, with ``--record`` and the
pending rows in place, took 17.2 minutes, gave the same figures and wrote
them to ``runs/signoff.csv``:

.. code-block:: text

   OPEN  bench        17 of 19 items passed, 359 s
   OPEN  coverage     1 of 2 items passed, 503 s
   OPEN  mutants      0 of 1 items passed, 669 s
   OPEN  gatesim      20 of 24 items passed, 781 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rlm_top_fast (not signed off): 24 passed; open: bench,
   coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

SIGNOFF OPEN is not sign-off. The grade stays open on these four checks
until the bench can run at its period.
