.. ----------------------------------------------------------------------------
.. 017_bench_any_period.rst : the bench at any core period
.. ----------------------------------------------------------------------------

=======================================
Record 17: the bench at any core period
=======================================

The grade's sign-off ended open on the bench alone (runs 15 and 16). The
bench released with 1.1 was run over core and ring periods, seeds and start
states by ``make bench-sweep`` on commit 0071856, and failed 52 of its 204
runs. The counts are listed below.

======  ============  ====  ======  ======
Bench   Run           Runs  Passed  Failed
======  ============  ====  ======  ======
1.0     noise         42    42      0
1.0     stall         42    36      6
1.0     reset_random  18    13      5
1.1     noise         42    12      30
1.1     stall         42    36      6
1.1     reset_random  18    13      5
======  ============  ====  ======  ======

.. code-block:: text

   1.1 noise 0.909091 10.0 seed 1  BENCH FAIL group 1 event 6000001a, model 2000001b
   1.1 noise 0.93     10.0 seed 1  BENCH FAIL group 1 event 6000001a at 13994.167 ns, reference 13994.033 ns
   1.0 stall 0.8      10.0 seed 3  BENCH FAIL group 1 resource 0 lies at a threshold in a run without reports
   1.0 reset_random 1.0 random 1   %Error: rlm_estimator.sv:640: Assertion failed in
                                   rlm_tb.dut.u_estimator.a_grant_when_idle

Cause
=====

Four faults of the bench gave these failures, and none of the design.

* The clocks toggled after a fixed delay of half a period, which the 1 ps
  time precision rounds. The core clock ran at 0.910 ns for 0.909091 ns and
  at 0.626 ns for 0.625 ns, so even 0.625 ns, a whole fraction of the ring
  period, drifted.
* The noise run measured one request's latency from the ring driver's
  first byte to the T312 start word as a time, and reused it for every
  later request. With the clocks not locked, the core edge that takes the
  mailbox request moves against the ring edges, so the aim and the order
  given to the model were off by a cycle in some cases. Only 0.5 and 1.0 ns
  passed with every seed.
* The stall run resolves its held occasions in the model without reports,
  and the seeds 1 (0.909091 ns), 2 (0.97 ns) and 3 (0.8 ns) drew a noise
  resource within 0.3 dB of a threshold, where the bench cannot tell the
  expected flag.
* Assertions were live from time 0. From a random start the estimator's
  ``a_grant_when_idle`` fires at the first core edge, before the
  synchronized reset has risen (seeds 1, 5, 13 and 15 and all ones).

Fix
===

Commits f614a19, 200d7f1 and 5f2cd56 change the bench at these causes and
leave the RTL, the model and its T312 patch as they were. The third commit
answers a review of the first two (design review G9 to G11).

* Each core_clk and ring_clk edge is placed from the first edge, so the
  clocks keep their stated periods to within the 1 ps precision and nothing
  builds up. ``+ring_period_ns`` sets the ring period. The ring start is
  moved in 13 ps steps until its first 16 rising edges lie 100 ps or more
  from a core edge, since a locked or nearly locked ring_clk keeps those
  phases for the whole run. At 0.909091 ns the ring edges drift 1 fs a ring
  cycle, about 12 ps over a run, and the first commit's single move by
  100 ps out of a 50 ps window failed seeds 57, 615, 734 and 1822 (``no ring
  edge far enough from a core edge`` or ``cannot be aimed``).
* The noise run takes the order of a request and a strobe from the edges
  that the bench sees. The request is raised eight ring edges after the
  first byte leaves the driver, and the run aims only from ring edges whose
  raise lies more than 50 ps from a core edge. The two latencies are
  measured once per group from the core edge that takes each input, and
  the run fails unless they are seven core cycles for the T312 start word
  and eight for a strobe's first event word. Without that check a register
  added on the request path passed every run, because the references
  followed the block.
  The T310 expiry and stop cases and the T312 expiry case now also aim a
  request one cycle after the strobe, and the run prints, for each group
  and case, how many requests reached the core one cycle before, at and one
  cycle after the strobe, failing on a zero.
* In a run without reports, an occasion whose filtered SINR would fall
  within 0.3 dB of a threshold has its noise drawn again, at most 50 times.
  The noise run draws one reported occasion for each group until a
  resource falls in that band, and fails if a group has no such report.
* Assertions are switched off at time 0 and on again when core_rst_n is
  first released.

A copy of the RTL in which a T312 request is judged on T310 as it stood
before its cycle's strobe (``tests/cases/t312_order_swapped.sed``) fails the
noise run at 1.0, 0.909091 and 0.93 ns, the first failure being
``group 1 unexpected event 1000007d``, while the same runs pass on the
patched RTL (``make bench-order-damage``). The check itself failed, as it
must, in a scratch clone whose damage script changed nothing and in one
whose bench expected six core cycles for the request, where the patched RTL
failed too. A copy of the patched RTL with
the T312 request registered once more fails the noise run at 1.0 ns with
``group 1 request latency 8.000 ns, not 7 core cycles``. A copy
with ``a_grant_when_idle`` made to fail on every grant fired at 6,150 ns of
the workload run, after the reset, so the assertions are live again. That
second and third copies were made by hand in a scratch folder and are not
kept.

Guards
======

At 1.0 ns every one of the twelve runs of both benches passes before and
after the change, and no run, check, assertion or tolerance was removed or
widened. The counts on the summary lines, compared by
``scripts/compare_bench_counts.py`` between the two benches' runs at
1.0 ns, are listed below for release 1.1's bench. Release 1.0's bench gives
the same counts before and after in every run.

============  =====  ===============  ===============  =================
Run           Group  Reports          Decisions        Events checked
============  =====  ===============  ===============  =================
noise         1      124 -> 140       64 -> 72         147 -> 167
noise         2      128 -> 144       66 -> 74         154 -> 175
stall         1      15 -> 15         13 -> 13         11 -> 11
stall         2      25 -> 25         15 -> 15         14 -> 14
traffic       1      52 -> 52         26 -> 26         8 -> 8
traffic       2      81 -> 81         51 -> 51         38 -> 38
other runs    both   unchanged        unchanged        unchanged
============  =====  ===============  ===============  =================

The noise run has 16 more reports and 20 or 21 more events for each group,
because of the added cases and the occasion at a threshold. Release 1.0's
noise run has 2 more reports and up to one more event for each group. The
summary lines now also give the reports at a threshold and the occasions
drawn again (none at the default seed).

The sign-off command's function checks ran on the bench of commit 5f2cd56
for releases 1.0 and 1.1 (``--only lock,design,bench,gatesim,coverage,
mutants`` on the existing layouts), and the grade's whole sign-off ran on
it (run 20). Every check passed, and the figures are listed below beside
those of the recording runs of releases 1.0 and 1.1 (runs 7 and 10) and of
the grade (run 15).

=====================  =============  =============  =============  =============  =============  =============
Figure                 1.0 before     1.0 after      1.1 before     1.1 after      Grade before   Grade after
=====================  =============  =============  =============  =============  =============  =============
Bench items            19 of 19       19 of 19       19 of 19       19 of 19       17 of 19       19 of 19
Netlist runs           24 of 24       24 of 24       24 of 24       24 of 24       20 of 24       24 of 24
Line coverage          94.21%         94.26%         94.55%         94.60%         not run        94.71%
Branch coverage        90.06%         90.17%         90.41%         90.51%         not run        90.71%
Mutants caught         28 of 30       28 of 30       28 of 30       28 of 30       not run        28 of 30
Control mutants        16 of 20       16 of 20       16 of 20       16 of 20       not run        16 of 20
=====================  =============  =============  =============  =============  =============  =============

The six survivors are the same as before on every configuration, mutants
5, 21, 90, 106, 108 and 111 of release 1.0's draw (5, 21, 90, 107, 109 and
112 in the draw of release 1.1's RTL), which ``make proofs`` proves
unobservable.

Not checked
===========

The eight ring edges of the request raise are a constant of the bench. A
wrong value now fails the latency check at every period. The counts of
requests before, at and after a strobe confirm the aim: every case reaches
its aimed offset at the first attempt, so each count is one, and a zero
could only follow a failed aim, which fails the run by itself. The
assertions are switched off and on for the whole design, which is sound
while every assertion of the design is on core_clk. A stall run whose
occasions all needed drawing again would stop after 50 draws and fail.
