.. ----------------------------------------------------------------------------
.. 022_power_cause.rst : power split of release 1.1
.. ----------------------------------------------------------------------------

=====================================
Run 22: power split of release 1.1
=====================================

Run 22 reads the power report of release 1.1's sign-off in run 21 (``make
signoff`` on a clean clone of commit 433a46a) with ``make power-split``
(``scripts/report_power.py``). It is the reason on record for gating the
macro clocks in the low-power build (RLM block specification, section 17).
No layout was built for it.

Split
=====

The sign-off command gives 65.702 mW on the workload at TT. The report
splits it as below. The macros' own share is taken from the power step's
instance table, and the stated 2.5 mW of each macro is what is left of
``macro_power_mw``.

=================================  ========  ======
Part                               mW        Share
=================================  ========  ======
``power_mw``                       65.702    100.0%
macros                             55.804    84.9%
- clock pins rclk and wclk         34.744    52.9%
- stated, 8 x 2.5 mW               20.000    30.4%
- leakage and other pins           1.060     1.6%
clock network                      2.786     4.2%
sequential                         4.161     6.3%
combinational                      2.951     4.5%
standard cells, together           9.898     15.1%
=================================  ========  ======

The macro's Liberty view charges 1.345 pJ on every rising and falling edge
of ``rclk`` and ``wclk``, and the power step charged the toggle rates of the
activity annotation (none of the 32 macro clock and enable pins is
unannotated). Every macro clock pin toggles at its clock's rate, so the
sixteen pins draw 34.744 mW: 21.520 mW on the eight read clocks at
1,000 MHz, 5.290 mW on group 1's write clocks at 491.6 MHz and 7.935 mW on
group 2's at 737.4 MHz. The enables are high far less often: ``ren_in`` in
4.92% of core cycles and ``wen_in`` in 10.00% and 6.67% of the front-end
cycles. Charged only at enabled edges, the pins would draw about 2.1 mW, so
gating each macro clock by its port's enable is worth about 32.6 mW, and
the build's goal of 45 mW leaves room for the sixteen gates.

Other savings
=============

The report was also read for a tree branch or a unit that idles on the
workload and still burns clock power. None draws enough to matter against
the goal.

=====================  ======  =========================================
Unit or branch         mW      Reading
=====================  ======  =========================================
core_clk tree          1.980   serves every core register, not idle
u_mapper registers     1.666   Q changes at 5.4% of edges, not idle
u_estimator            1.592   Q changes at 14% of edges, not idle
g_indication[0], [1]   0.220   each, registers hold still on the workload
u_ring, u_fe*_regs     0.020   together
=====================  ======  =========================================

The indication units are the only idle ones, and gating them would save at
most 0.44 mW (0.7% of the total) while changing the registers of a unit
whose function is frozen. No saving beyond the macro clocks was taken into
the build.

Note that every figure here rests on the macro's Liberty view and its
stated power, so it is an estimate. The power step does not charge the
Liberty internal power of the macro's bus pins (0.013 pJ an edge on
``wdata_in``, ``waddr_in`` and ``raddr_in``), which would add about
0.7 mW to release 1.1's figure.
