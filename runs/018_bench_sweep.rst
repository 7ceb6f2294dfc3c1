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
* noise at 0.909091 ns with seeds 57, 615, 734 and 1822, whose drawn ring
  start lies 50 to 62 ps after a core edge
* reset_random from random starts with seeds 1 to 16, all zeros and all
  ones, at 1.0 ns (release 1.0) and 0.909091 ns (release 1.1 and the grade)

A run passes as at sign-off: exit code 0, ``BENCH PASS`` as its last line,
and no ``BENCH FAIL``, ``%Error`` or failed assertion. A run without a log,
a time-out or a bench that does not build fails the sweep. CI runs a short
form of 50 runs (seed 1, ring_clk at 10.01 ns only at 0.909091 and
0.93 ns, seed 615 at 0.909091 ns, random starts 1 to 4), and ``make
signoff`` the full form of 212 runs.

Periods of 0.93 and 0.97 ns and a ring period of 10.01 ns are included
because at 0.5, 0.625, 0.8, 0.909091 and 1.0 ns ring_clk is a whole number
of core cycles, and its edges then sit on one or two core phases. At
0.909091 ns they lie within 1 ps of a core edge unless the start is moved.

Results
=======

The bench released with 1.1 (commit 0071856) failed 52 of the 204 runs of
the first form of the sweep (record 17). The changed bench of commit
5f2cd56 passed all 212 runs of the full form, in 53 s of runs on four jobs.
The counts are listed below.

======  ============  ============  ============
Bench   Run           0071856       5f2cd56
======  ============  ============  ============
1.0     noise         42 of 42      46 of 46
1.0     stall         36 of 42      42 of 42
1.0     reset_random  13 of 18      18 of 18
1.1     noise         12 of 42      46 of 46
1.1     stall         36 of 42      42 of 42
1.1     reset_random  13 of 18      18 of 18
======  ============  ============  ============

.. code-block:: text

   total: 212 runs, 212 passed, 0 failed, 0 timed out, 53 s
   SWEEP PASS

Each of the 46 noise runs of release 1.1's bench printed one request one
cycle before, one at and one one cycle after the strobe for all fourteen
group and case pairs (644 lines), and every noise run of both benches had
at least one report at a threshold in each group. Eight of the 84 stall
runs drew one occasion's noise again, and none needed more than one draw.
The first changed bench (commit f614a19) passed the 204 runs of the first
form but failed the four added seeds at 0.909091 ns, which the review
found (design review G10).

Not checked
===========

The ring period of 10.01 ns is swept only in the noise and stall runs. The
reset runs keep 10 ns, since the ring reset minimum of 20 ns is two ring
periods at 10 ns. The sweep runs the RTL alone. The netlists run only the
sign-off bench, at the configuration's period.
