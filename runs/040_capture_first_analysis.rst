.. ----------------------------------------------------------------------------
.. 040_capture_first_analysis.rst : the capture mode on the six layouts
.. ----------------------------------------------------------------------------

===========================================================
Run 40: the capture mode, first analysis of the six layouts
===========================================================

Run 40 times the six signed-off layouts in the new capture mode before any
flow change: release 1.0 (run 7), its ECO (run 10), the low-power base (run
28), its hold ECO (run 29), the grade (run 33) and the compact derivative
(run 38). The capture constraints (``constraints/rlm_top_capture.sdc``, no
exception) were read by ``signoff run ... --only timing,crossings`` on the
first five, into ``build/capture_first``, and ``make capture-analysis-L``
then listed every failing endpoint by class at SS, TT and FF on the same
extracted parasitics. The compact derivative was analysed on run 38's
sign-off parasitics alone.

Agreement with sign-off
=======================

The analysis first ran on the layout tool's own timer, which put the
scan_clk port's arrival 3 ps away from sign-off's and gave release 1.0's
worst capture hold at SS as -8.5 ps against sign-off's -10.0 ps. It now
runs on OpenROAD from the DEF with on-chip variation and the gating checks,
as sign-off times a mode, and its failing endpoints, slacks to 0.1 ps, were
the same as sign-off's at every corner of release 1.0, its ECO, the
low-power base and the grade (the grade's hold at its 7.5 ns scan_en edge).

Failing endpoints
=================

Only two classes failed: hold at the first stages of synchronizers, and
setup at scan_en's loads. No held-data capture, port or macro pin failed,
and no setup failed at 8.5 ns on release 1.0, its ECO or the low-power
builds. The table gives the number of failing endpoints and the worst
slack at each corner.

===================  ==================  ===========  ===========  ===========
Layout               Class               SS           TT           FF
===================  ==================  ===========  ===========  ===========
release 1.0          hold, first stage   2, -10.0     3, -19.8     8, -25.7
release 1.1 (ECO)    hold, first stage   2, -9.2      3, -19.2     8, -25.3
low-power base       none                +18.7        +7.8         +1.7
hold ECO             none                +18.4        +7.6         +1.5
grade                setup, scan_en      4,533, -736  166, -83.8   --
grade                hold, first stage   --           1, -0.9      3, -8.6
compact (run 38)     setup, scan_en      89, -233.8   --           --
compact (run 38)     hold, first stage   --           --           3, -7.0
===================  ==================  ===========  ===========  ===========

The low-power builds' figures are the worst hold slack, all positive. The
grade's setup misses are at scan_en's late edge of 8.5 ns, where its tree,
which setup repair had strung through up to 14 stages (``rebuffer`` cells),
reaches the latest test enable 1.75 ns after the port. With the late edge at
7.5 ns it meets setup with +266.0 ps at SS, and the grade's capture SDC sets
that edge (specification, section 21.2). The compact derivative's misses are
at clock-gate test enables, whose clock comes earlier than the registers'.

Tree latencies under scan_clk
=============================

The hold misses follow the trees' means at the scan flops. The table gives
the mean latency of each tree at SS, with the earliest and the latest.

===================  ===========  ===========  ===========  ===========
Layout               core_clk     fe1_clk      fe2_clk      ring_clk
===================  ===========  ===========  ===========  ===========
release 1.0          320.9        331.4        350.7        335.7
                     (308-351)    (327-355)    (339-369)    (334-338)
grade                320.7        318.3        331.1        343.3
                     (305-344)    (311-331)    (322-343)    (341-349)
low-power base       306.5        297.9        298.8        305.0
                     (295-323)    (291-316)    (291-314)    (303-308)
===================  ===========  ===========  ===========  ===========

In release 1.0 the fe2 tree's mean lies 29.8 ps after the core tree's, and
its failing first stages at SS and TT all capture into fe2_clk from core
and ring registers (``u_hand2`` and ``u_mb_fe2``). At FF the captures into
fe1_clk and ring_clk follow. In the grade the ring tree is latest, and two
of its three misses capture into ring_clk (the core and FR1 mailboxes'
acknowledges). The low-power base's trees lie within 8.6
ps of each other, and nothing fails. The tree padding of the clock stage
matches the trees on their mean latency from the mux, which leaves these
spreads.

The 20 flops
============

Release 2.4's mask lists, read from the shift exceptions, held 1,311 flops
in release 1.0 and 1,331 in the later builds. The 20 more are the T312
registers of the core bank, which capture the ring mailbox's write data
behind the excepted requests: ``t312_enable_value`` and the eight
``t312_value`` bits of each group, and the two ``t312_request`` bits. The
grade's and the derivative's lists held 4 more again, release 2.2's hold
registers (``hold_enable_value`` of each group and the two
``hold_release`` bits). In the capture mode none of them fails.

Result
======

The five fixed layouts take no repair. ``make capture-exceptions`` wrote
their files in ``constraints/capture`` from these tables: 8 first stages for
release 1.0 and its ECO, 3 for the grade and none for the low-power base
and its hold ECO, so the hold ECO used no spare for capture. The compact
derivative is laid out again with the capture scenes in its repairs (run
41).
