.. ----------------------------------------------------------------------------
.. 001_first_synthesis.rst : first count of cells
.. ----------------------------------------------------------------------------

===================================
Run 1: first synthesis, cell count
===================================

The complete RTL at four lanes (commit 91accf8) was synthesized at SS
(0.63 V, 100 C) with ``make synth``. The synthesis tool's own layout estimate
met the 1 ns clock with 7 ps to spare.

.. code-block:: text

   Standard cells                  52049
   Buffers                           146
   Flip-flops                       8421
   52057 cells, 8421 of them registers, area 9679.9

The standard-cell count leaves out the eight macros, which the total of 52,057
cells and the area include. SLVT cells were 7,920 (15.2%). The registers were
spread as follows: estimator 2,121, mapping unit 1,525, core bank 1,124, each
ingest unit 734, each indication unit 632, each buffer 264, ring node 167.

Cause
=====

The plan estimated 39,500 cells. The estimator came close to its estimate
(22,576 cells alone, against 21,000), but the mapping unit took 17,455 cells
against 5,000. Its cost came from holding 0.1 dB of error down to -30 dB with
only two pairs, which needs exact products about 28 bits wide. No make target
synthesizes a unit alone, so neither unit count can be repeated from the
repository, and both are estimates.

Fix
===

The accuracy needed for the decision is 0.1 dB only where the BLER table has
points (-20 to +11 dB). Outside it 0.5 dB is enough for the measurement
reports. The windows were narrowed to 26 bits and the dB tables halved. The
same change replaced the bias correction by its unbiased form, which no longer
caps a clean signal near 2m (second design review, case 1).

============================  ========  ========
Figure                        Before    After
============================  ========  ========
Mapping unit cells            17,455    15,460
Mapping unit registers        1,472     1,440
Worst error, -20 to +11 dB    0.029 dB  0.044 dB
Worst error, elsewhere        0.029 dB  0.197 dB
Block cells (run 2)           52,049    50,355
============================  ========  ========

No run in the repository reports the mapping unit's own cells and registers,
so its counts in the table are estimates. The errors came from a unit
testbench of the mapping unit (2.35 million results) that was not kept. They
are superseded by the mapping unit's testbench in the repository, run by
``tests/run_units.sh``, whose worst errors are 0.040 dB inside [-20, +11] dB
and 0.182 dB elsewhere. The lane count is decided in run 2.
