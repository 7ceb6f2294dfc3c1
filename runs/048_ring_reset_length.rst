.. ----------------------------------------------------------------------------
.. 048_ring_reset_length.rst : ring reset test held at its minimum
.. ----------------------------------------------------------------------------

====================================================
Run 48: ring reset at a read's start, at its minimum
====================================================

The test ``ring_reset_at_read_start`` (run ``reset_ring``) held
``ring_rst_n`` low for 23 ns while fe1_clk ran at 4.069 ns. The RLM block
interface, section 7.2, gives the ring reset's minimum at that rate as one
ring_clk period plus four fe1_clk periods, 26.3 ns, so the test applied a
reset shorter than the documented use allows. The bench now computes the
minimum from the running clock periods (the largest of the four terms of
the table) and holds the reset for exactly that, 26.276 ns here. No layout
was made, and no other test changed.

The fault that the test was written for does not depend on the length,
because the bank samples the reloaded mailbox word within the first
ring_clk period of the reset. The test was run on the RTL before the repair
of record 44 (the sources of commit 871c45c with the new bench) and on the
current RTL, in the base copy and in the patched copies of releases 1.1 and
2.2. The summary lines of the test are given below.

==============================  ============================  ============================
Copy                            RTL before the repair         Current RTL
==============================  ============================  ============================
base                            bank unchanged in 7 of 16     bank unchanged in 16 of 16
release 1.1 (``rlm_top``)       bank unchanged in 8 of 16     bank unchanged in 16 of 16
release 2.2 (``rlm_top_lp``)    bank unchanged in 8 of 16     bank unchanged in 16 of 16
==============================  ============================  ============================

The current base copy also passed ``reset_ring`` at core periods of 0.93
and 0.909 ns. The other eleven runs and the bench sweep were not repeated
for this change, since they do not call the test.
