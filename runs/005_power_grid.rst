.. ----------------------------------------------------------------------------
.. 005_power_grid.rst : power grid over the M7 bands
.. ----------------------------------------------------------------------------

=====================================
Run 5: power grid over the M7 bands
=====================================

Run 4 failed only the static IR drop, with 11.0% at group 1's west macros.
The macros lie under the M7 bands, where no via stack may stand, and were
fed sideways on M6 from the first M7 strap east of each band, about 25 um
away and from one side only. Each macro of group 1 draws about 6.6 mW on the
workload, the stated 2.5 mW and 4.1 mW of clock-pin power from its Liberty
view. Each macro of group 2, whose write port runs on the faster fe2_clk,
draws about 7.3 mW, which brings the eight to the 55.8 mW of run 4. Run 4 did
not record the power per macro, and the split is taken from the power report
of run 6. These figures rest on the stated power and are estimates.

Fix
===

The changes were judged with the sign-off command's own power figures on the
placed database before the layout was run to the end.

* Each band now stands 2.1 um in from its core edge, and a pair of M7 straps
  flanks each edge of each band, so every macro column has a pair within
  4 um. The pairs between the bands are spread evenly at about 10.9 um.
* Each macro block is flush with its band's inner edge. The rows in the 2 um
  strips beside the outer columns are removed.
* The macros get M5 straps of their own at 1.08 um on their M4 bars, the core
  M6 straps go from 5.4 to 2.7 um, M8 from 21.6 to 5.4 um (1.2 um wide) and
  M9 from 21.6 to 10.8 um.

The placement check was changed to take a block within 5 um of its core edge
and wholly inside its band.

Result
======

The RTL and flow of commit 2c0f47b were built with ``make layout`` (2.7
minutes on eight threads) and judged by one whole ``signoff run`` (18.5
minutes), which printed the lines below.

.. code-block:: text

   FAIL  ir     2 of 3 items passed
         fail pending/*: nothing fails under the pending row rlm_top:ir: remove the row
   SIGNOFF FAIL rlm_top (not signed off): 28 passed; failed: ir

   drop/VDD: 1.535 % (at most 3), 10.7 mV at clkbuf_leaf_73__008905_ (21.33, 62.37)
   drop/VSS: 1.5817 % (at most 3), 11.1 mV at clkbuf_leaf_73__008905_ (21.33, 62.64)

The only failure was the pending row itself, which was then removed. The
worst drop moved from the macros to group 1's channel, which the grid builder
leaves without M6 straps between the two macro grids. The figures before and
after are listed below.

==================================  ===================  ===================
Figure                              Run 4                Run 5
==================================  ===================  ===================
Static IR drop, VDD / VSS           11.05% / 11.00%      1.54% / 1.58%
Setup slack, func SS                +20.2 ps             +24.7 ps
Hold slack, func FF                 +8.3 ps              +7.5 ps
Hold slack, shift FF                +8.3 ps              +8.7 ps
Clock latency, skew, port skew      275, 31.8, 13.9 ps   284, 26.1, 11.7 ps
Router violations                   0                    0
Placed cells, cell area             57,583, 8,473 um2    57,589, 8,465 um2
Utilization                         59.0%                59.0%
Hold cells, share of cell area      2.8%                 2.8%
Wire length                         347,738 um           350,278 um
Power on the workload at TT         65.3 mW              65.5 mW
==================================  ===================  ===================

The worst setup path at SS runs inside lane 1 of the estimator
(``pilot[26]`` to ``re_high[23]``, +24.7 ps). The worst hold path is the
input ``fe1_pilot_data[57]`` into ``u_ingest1.beat_data[57]`` at FF
(+7.5 ps), and in shift mode ``u_mapper.re_low_square[23]`` to
``u_mapper.re_cross[12]`` at FF (+8.7 ps). The drop and power figures rest on
the macros' Liberty power and the stated 2.5 mW, and are estimates. The clock
figures include the macros' clock pins, whose only timing view is typical and
serves every corner, and are estimates too.
