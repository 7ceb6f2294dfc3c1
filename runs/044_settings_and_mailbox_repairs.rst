.. ----------------------------------------------------------------------------
.. 044_settings_and_mailbox_repairs.rst : two RTL repairs and their tests
.. ----------------------------------------------------------------------------

==============================================================
Run 44: resource settings per grid, mailbox words out of reset
==============================================================

Run 44 repairs two faults of the RTL that every configuration is built from
and adds a testbench test for each. No layout was made. The layouts of the
four levels follow in record 45.

Faults
======

The estimator read a resource's settings (sequence type, ID, SSB index and
m0) from the live core registers at every run's fetch. A ring write to
``G2_RES3`` that the core bank performed between the fetches of two runs of
resource 3 split the resource: with ID 20 rewritten to ID 923 while a
two-run CSI-RS occasion was read, the report gave 0.34 dB, which is neither
30.0 dB (ID 20) nor about -12.1 dB (ID 923). The RLM block interface,
section 8, allows the old or the new settings only.

The node's mailbox words (``mb_write``, ``mailbox_space``, ``mb_addr`` and
``mb_wdata``) were held behind a clock gate that the ring reset opened, so
they loaded from the byte pipeline at every ring_clk edge of a ring reset.
A front-end bank running at half its listed rate could sample them after
the reset had begun and perform a cut read of ``STATUS`` as a write of
``CLEAR`` or ``CTRL``. The banks' answer registers (``mb_rdata``), which the
node samples, sat behind gates that the bank's reset opened in the same
way.

Repair
======

The granted group's eight settings are registered at the grant
(``grid_cfg`` in ``rtl/rlm_estimator.sv``, behind a clock gate of its own),
and every run of the grid is prepared from them. The grant comes only after
the last run of the previous grid has been fetched, so the grid time is
unchanged: the unit testbenches read 256 cycles per grid with four lanes and
the first read 9 cycles after the grant, as before. The access gate of
the node and the answer gates of the three banks now open only when an
access starts. None of these registers has a reset.

Tests
=====

Both tests join existing runs, since the bench holds twelve, and time their
stimulus from port events only. ``resource_rewrite_in_grid`` (run
``review``) sends the occasion 15 times with the write swept from 92 to
50 ns before the last beat is taken, accepts a report only if it equals the
model's result for the old or the new settings, and requires both outcomes
over the sweep. ``ring_reset_at_read_start`` (run ``reset_ring``) runs
fe1_clk at 4.069 ns, sends a read of fe1 ``STATUS`` 16 times with the ring
reset falling between the node's edges 5 and 6, the bank's first edge after
edge 7 at eight phases, and D1 = 03 and 00, and then reads the bank back.

The table gives the tests' summary lines on the RTL before the repair
(commit 871c45c) and after it, on the base copy of the sources. The copies
of releases 1.1 and 2.2 failed the same way, with 9 of 16 banks changed.

=======================  ================================  ================================
Test                     Before the repair                 After the repair
=======================  ================================  ================================
settings rewritten in    6 old, 6 new, 3 neither (80 and   9 old, 6 new, 0 neither
the grid                 86/256 dB)
ring reset at a read's   bank unchanged in 8 of 16         bank unchanged in 16 of 16
start                    (COUNTS 0, or CTRL 1)
=======================  ================================  ================================

Both failed on every seed from 1 to 12 and at core periods of 1.0, 0.93 and
0.909 ns before the repair, and passed on all of them after it. The new
checks' own failure paths (a sweep that gives one outcome only, a write or
beat that misses its aim) were each seen to fail on a damaged copy of the
bench. Each test adds under a second to its run.

Other checks on the repaired sources
====================================

The bench passed all twelve runs on the base copy and on the copies of
releases 1.1 and 2.2, the unit testbenches 4 of 4, and ``make
bench-sweep`` 410 of 410 runs. The patches of ``eco/`` and ``lp/`` apply
unchanged.

``make proofs`` failed once, on the ring node's proof of mutant 106: the
mailbox words no longer load in the reset, so the two copies of the miter
kept different start values in them. The proof script now turns the gated
registers' enables into feedback multiplexers before the common start is
made (``tests/formal/ring_input_position.sby``), and ``make proofs`` passes
6 of 6.
