.. ----------------------------------------------------------------------------
.. 018_bench_sweep.rst : bench sweep over periods, seeds and starts
.. ----------------------------------------------------------------------------

=====================================================
Record 18: bench sweep over periods, seeds and starts
=====================================================

The sign-off bench has twelve runs, each at one period and seed, so the
periods and seeds that the grade needs run in ``make bench-sweep``
(``tests/run_sweep.sh``). It builds release 1.0's bench from
``design.json`` and release 1.1's from ``design_fast.json``, as the
sign-off command builds them, and runs each of the two benches as below, on
eight jobs with a time-out of 120 s a run.

* noise and stall at core periods of 0.5, 0.625, 0.8, 0.909091, 0.93, 0.97
  and 1.0 ns, each with ring_clk at 10 and 10.01 ns, seeds 1 to 3
* reset_random from random starts with seeds 1 to 16, all zeros and all
  ones, at 1.0 ns (release 1.0) and 0.909091 ns (release 1.1 and the grade)

A run passes as at sign-off: exit code 0, ``BENCH PASS`` as its last line,
and no ``BENCH FAIL``, ``%Error`` or failed assertion. A run without a log,
a time-out or a bench that does not build fails the sweep. CI runs a short
form of 48 runs (seed 1, ring_clk at 10.01 ns only at 0.909091 and
0.93 ns, random starts 1 to 4), and ``make signoff`` the full form.

Periods of 0.93 and 0.97 ns and a ring period of 10.01 ns are included
because at 0.5, 0.625, 0.8, 0.909091 and 1.0 ns ring_clk is a whole number
of core cycles, and its edges then sit on one or two core phases. At
0.909091 ns they lie within 1 ps of a core edge unless the start is moved.

Results
=======

The bench released with 1.1 (commit 0071856) failed 52 of the 204 runs
(record 17). The changed bench passed all of them on commit d65fb62, in
39 s with both builds. The counts are listed below.

======  ============  ====  ============  ============
Bench   Run           Runs  0071856       d65fb62
======  ============  ====  ============  ============
1.0     noise         42    42 passed     42 passed
1.0     stall         42    36 passed     42 passed
1.0     reset_random  18    13 passed     18 passed
1.1     noise         42    12 passed     42 passed
1.1     stall         42    36 passed     42 passed
1.1     reset_random  18    13 passed     18 passed
======  ============  ====  ============  ============

.. code-block:: text

   total: 204 runs, 204 passed, 0 failed, 0 timed out, 33 s
   SWEEP PASS

Each of the 42 noise runs of release 1.1's bench printed one request one
cycle before, one at and one one cycle after the strobe for all fourteen
group and case pairs (588 lines). Eight of the 84 stall runs drew one
occasion's noise again, and none needed more than one draw.

Not checked
===========

The ring period of 10.01 ns is swept only in the noise and stall runs. The
reset runs keep 10 ns, since the ring reset minimum of 20 ns is two ring
periods at 10 ns. The sweep runs the RTL alone. The netlists run only the
sign-off bench, at the configuration's period.
