.. ----------------------------------------------------------------------------
.. 003_first_route.rst : clock trees, routing and timing sign-off
.. ----------------------------------------------------------------------------

==================================================
Run 3: clock trees, routing and the timing checks
==================================================

The RTL of commit b514971 went through the flow of commit 317672d from
synthesis to the GDS: placement as in run 2, then the clock trees with setup
and hold repair in both modes at SS, TT and FF, global and detailed routing on
M2 to M7, fill and the GDS merge. The sign-off command then ran the slack,
clocks and electrical checks, and in a second run drc, lvs and routing.

Cause and fix
=============

The first detailed route ended with 730 violations, 724 of them at the pin
edge of the east macro column of group 2 (x = 166.3 um). The router landed M5
stubs straight on the macros' 24 nm M4 pins, where neighbouring stubs and the
macros' supply shapes collide. A temporary M5 blockage along each macro pin
edge, taken away after routing, makes the router leave the pins on M4 into the
channel. The violations fell from 730 to 0.

The first timing sign-off failed the port buffer item on 38 ports without a
buffer. The clock tree stage now buffers every switching port.

Figures
=======

The sign-off figures per mode and corner are given below, in ps.

==========  ==========  ========
Scene       Setup WNS   Hold WNS
==========  ==========  ========
func SS     +27.6       +26.8
func TT     +172.8      +15.1
func FF     +249.9      +8.0
shift SS    +4,339      +26.8
shift TT    +4,442      +15.1
shift FF    +4,501      +8.0
==========  ==========  ========

Total negative slack was 0 in every scene.

.. code-block:: text

   PASS  slack        setup/func/SS 0.027648 ns, ind2_ready to
                      g_indication[1].u_indication.ind_data[5]
   PASS  clocks       8395 clock pins; clock_latency_ns 0.290,
                      clock_skew_ns 0.037, port_skew_ns 0.020,
                      clock_slew_ps 47.8 (at most 60)
   PASS  electrical   slew/func/SS: 0 pins over, worst 0.2676 ns (at most 0.32)
   PASS  drc, lvs, routing

==================================  ==========================
Figure                              Value
==================================  ==========================
Standard cells (no taps, fill)      57,751 (8,502 um2)
Hold cells                          4,012 (248 um2, 2.9%)
Clock buffers                       573
SLVT cells                          4,439 (7.7% of cells)
Port buffers                        263
Mean clock latency at SS            core 252, fe1 253, fe2 209,
                                    ring 167, scan 290 ps
Global route overflow               0
Router violations                   0
==================================  ==========================

The clock figures (latency, skew, port skew and mean latencies) include the
macros' clock pins, whose only timing view is typical and serves every corner,
so they are estimates.

The layout is shown in ``doc/images/rlm_top_routed.png``, drawn by
``flow/image.tcl`` from the final DEF.

Open and not checked
====================

* The read registers of both pilot buffers were placed 40 to 145 um from
  their macros, not in the channels, so every macro's read data leaves over
  M5 and M6. A placement region for them is still to be added.
* Ingest 1's beat index registers sit near x = 120 um, so three of buffer 1's
  write clocks hang on leaves 97 to 101 um from the macros. Skew and slew
  still pass.
* scan_clk reaches the four clock muxes at 94, 95, 154 and 209 ps. The tree
  builder balanced the registers behind them instead (port skew 19.5 ps in
  shift mode), not the muxes themselves.
* Signals route on M2 to M7. M1 carries only the cells' own pins.
* The drc check reads 44 of 216 windows, and does not count the 27,042
  markers in rules that stock ASAP7 blocks also break.
* Placement, grid, power, IR drop, equivalence, crossings, gate simulation and
  the project's skew and hold-buffer scripts were not run on this layout.
