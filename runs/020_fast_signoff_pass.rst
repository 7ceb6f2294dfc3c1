.. ----------------------------------------------------------------------------
.. 020_fast_signoff_pass.rst : the grade's sign-off with the changed bench
.. ----------------------------------------------------------------------------

===================================================
Run 20: the grade's sign-off with the changed bench
===================================================

Run 20 is one whole run of ``signoff/rlm_top_fast.toml`` with ``--record``
on run 15's layout (final DEF sha256 ``ad13715c136291ea``), with the bench
of commit 5f2cd56 (records 17 and 18) and no ``tb/pending``. It took
19.1 minutes on eight jobs and ended SIGNOFF PASS.

.. code-block:: text

   PASS  bench        19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rlm_top_fast: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The layout's figures are those of run 15, since the layout is the same. The
bench's figures changed with the bench. The core clock of the workload run
now runs at 0.909091 ns rather than 0.910 ns, which moved the workload
power from 68.511 to 68.541 mW, and the changed noise run raised the
coverage. The figures are listed below beside run 15's.

===================================  ==============  ==============
Figure                               Run 15          Run 20
===================================  ==============  ==============
Verdict                              FAIL            PASS
Bench items                          17 of 19        19 of 19
Netlist runs                         20 of 24        24 of 24
Line coverage                        not run         94.71%
Branch coverage                      not run         90.71%
Mutants caught, control mutants      not run         28 of 30, 16 of 20
Setup slack at SS                    +24.2 ps        +24.2 ps
Hold slack (FF, both modes)          +8.9 ps         +8.9 ps
Worst clock skew, latency            38.8, 285.0 ps  38.8, 285.0 ps
Static IR drop, worst rail           1.62%           1.62%
Workload power at TT (estimate)      68.5 mW         68.5 mW
===================================  ==============  ==============

The six surviving mutants are those of release 1.1 (5, 21, 90, 107, 109
and 112 of its draw), which ``make proofs`` proves unobservable. The
project's own checks ran on this layout in run 15 and again in run 21.
