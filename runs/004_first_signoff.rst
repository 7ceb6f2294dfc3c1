.. ----------------------------------------------------------------------------
.. 004_first_signoff.rst : first whole sign-off run
.. ----------------------------------------------------------------------------

================================
Run 4: first whole sign-off run
================================

The RTL and flow of commit 317672d were built with ``make layout`` (clock
trees, routing and the GDS in 3.5 minutes on eight threads) and judged by one
whole ``signoff run signoff/rlm_top.toml`` in both modes at SS, TT and FF. The
run took 20 minutes.

.. code-block:: text

   PASS  placement, size, structure, design, grid, crossings, lvs,
         parasitics, electrical, slack, corners, coverage, equiv, macros,
         bench, routing, gatesim, drc, clocks, constrained, sdc,
         exceptions, power, mutants, rtl, goals
   FAIL  ir     drop/VDD: 11.047 % (at most 3), 77.3 mV at
                u_buffer1.g_bank[0].u_bank.u_macro (6.34, 38.544)
                drop/VSS: 10.996 % (at most 3), 77 mV at
                u_buffer1.g_bank[1].u_bank.u_macro (6.34, 71.76)
   FAIL  record runs/signoff.csv did not exist yet
   SIGNOFF FAIL rlm_top (not signed off): 27 passed; failed: ir, record

A second whole run with ``--record`` (20 minutes, the same figures) wrote
``runs/signoff.csv``, against which later runs are compared. The drop figures
rest on the 2.5 mW stated for each macro and on the clock-pin power of the
macros' Liberty view, so they are estimates.

The main figures of the run are listed below.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Setup slack, func SS / TT / FF      +20.2 / +169.4 / +248.1 ps
Hold slack, func SS / TT / FF       +26.0 / +16.5 / +8.3 ps
Hold slack, shift SS / TT / FF      +27.2 / +16.5 / +8.3 ps
Clock latency, skew, port skew      275 ps, 31.8 ps, 13.9 ps (estimates)
Clock pin slew at TT                47.8 ps (at most 60)
Placed cells, cell area             57,583, 8,473 um2
Utilization                         59.0% (52.0% at the floorplan)
Hold cells                          3,805 (235 um2, 2.8% of cell area)
SLVT cells                          4,023 (7.0% of cells)
Global route overflow               not recorded
Router violations                   0
Wire length                         347,738 um
Power on the workload at TT         65.3 mW (macros 55.8 mW), estimate
Coverage, lines and branches        94.2%, 90.1%
Mutants caught, all and control     86.7%, 80.0%
Estimator cycles per grid           256 (goal at most 272)
==================================  ==========================================

The clock figures are estimates, because they include the macros' clock
pins, whose only timing view is typical and serves every corner. The power is
an estimate, because it rests on the macros' stated power. The hold cell and
SLVT shares are from the flow's own cell report of the final stage. The RTL
check proved 7,172 of 8,385 registers and rests the others, in the lanes'
multipliers, on 64 random runs of 20,000 cycles.

Diagnosis of the IR drop
========================

The worst drop sits on the pins of the west column of group 1's macros. The
M7 band over each macro block bars the grid's M7 straps and via stacks, so
the macros are fed sideways on M5 and M6 from the first stack east of the
band, about 25 um away, and on the west block from one side only. The
macros' own Liberty also gives their clock pins internal power, which the
sign-off command adds to the 2.5 mW stated for each macro, so the eight
macros draw an estimated 55.8 mW on the workload. The grid over the macro
blocks (denser M5 and M6 straps, and stacks on both sides of each band) is
still to be designed. The item stands in ``signoff/pending`` with this figure.
