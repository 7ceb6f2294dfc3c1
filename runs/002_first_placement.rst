.. ----------------------------------------------------------------------------
.. 002_first_placement.rst : first placement and the lane count
.. ----------------------------------------------------------------------------

==========================================
Run 2: first placement and the lane count
==========================================

The RTL of commit e4f501b went through the flow of commit c008507 up to
detailed placement: synthesis, floorplan and grid, scan flop swap, global
placement, chain stitching and placement with repair at SS.

Figures
=======

The floorplan was sized from the synthesized netlist.

=====================================  =================================
Figure                                 Value
=====================================  =================================
Synthesized cells (no buffers)         50,355 (50,127)
Flip-flops                             8,384, all swapped to SDFH
Die                                    176.85 x 110.43 um (1.60:1)
Core                                   172.53 x 106.11 um
Starting utilization                   52.0%
Scan chains                            8 of 1,048 flops, 3 lockup latches
Placed standard cells (no taps)        52,857
Tap cells                              2,774
Utilization after placement            56.9%
Cell area                              not recorded
SLVT share                             6.8%
=====================================  =================================

Worst setup slack per clock at SS, ideal clocks and placement wires:

.. code-block:: text

   core_clk  u_estimator.g_lane[0].u_lane.re_low[25]  slack   31.40 (MET)
   fe1_clk   fe1_pilot_ready (output)                 slack  743.57 (MET)
   fe2_clk   fe2_pilot_ready (output)                 slack  515.47 (MET)
   ring_clk  u_ring.input_position[2]                 slack 5469.08 (MET)
   max_delay u_core_regs.mb_rdata[12]                 slack  185.34 (MET)

The placement check passed every item, the stitched netlist was proved equal
to the RTL, and the early sign-off passed lock, placement, constrained, sdc
and exceptions.

Lane count
==========

Placement added 2,502 cells to the synthesized 50,355 (5.0%), most of them
buffers behind tie cells and repair buffers. A synthesis of the estimator
alone gave 22,576 cells at four lanes, 14,563 at two and 30,385 at six. No
make target synthesizes the estimator alone, so these three counts cannot be
repeated from the repository and are estimates. Two lanes would have placed
about (50,355 - 8,013) x 1.05 = 44,459 cells and six lanes about
(50,355 + 7,809) x 1.05 = 61,072. Four lanes, at 52,857, lie nearest 50,000,
and ``LANES`` stays at 4.

The estimator then met the throughput goal with 265 cycles per grid, against
at most 272. That figure came from a unit testbench of the estimator that was
not kept. It was measured before the next grid could be granted while the
last run of a grid was read (RLM block specification, section 4.2), a change
that saves 9 cycles per grid. It is superseded by the estimator's testbench
in the repository, run by ``tests/run_units.sh``, which gives 256 cycles per
grid at four lanes, as does the sustained workload of run 6.

Not checked
===========

Clock trees, hold, the fast and typical corners and routing were not run.
The slack above uses ideal clocks.
