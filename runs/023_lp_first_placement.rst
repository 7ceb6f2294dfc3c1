.. ----------------------------------------------------------------------------
.. 023_lp_first_placement.rst : first placement of the low-power build
.. ----------------------------------------------------------------------------

==============================================
Run 23: first placement of the low-power build
==============================================

Run 23 is the first build of the low-power build (RLM block specification,
section 17): release 1.1's patched sources with ``lp/gating.patch``,
synthesized at 1.0 GHz with release 1.0's script and placed with the
grade's layout options (``make lp-place``, commit b00dda1).

Synthesis and placement
=======================

The gated RTL maps to the same 8,425 flip-flops as release 1.1, with the
sixteen macro gates as ICGx8DC (11.2 um2 together). Synthesis gives 593
more cells and 47.5 um2 more of standard cells than for release 1.1's
netlist. The cells were not compared further, since the utilization stays
inside the placement check's band.

==================================  ============  ============
Figure                              Release 1.1   Run 23
==================================  ============  ============
cells after synthesis               50,522        51,115
flip-flops                          8,425         8,425
standard-cell area                  7,312.0 um2   7,359.5 um2
utilization at the floorplan        --            52.5%
placed design area                  --            10,510 um2
==================================  ============  ============

The placement check passes all its items on the placed layout, among them
the outline, the macro blocks, the keep-outs, the pin edges, the M7 bands,
the group bounds and eight chains of 1,053 to 1,054 flops. The placed
netlist is equivalent to the gated RTL, and the locked bench passes its 19
items on the gated RTL.

Gate enables
============

``make lp-macro-gates GATE_STAGE=place`` times every macro gate's ENA at
SS in functional mode with ideal clocks. The read enables are the risk of
the plan, because ``rd_en`` and ``rd_beat`` come from the estimator's read
address registers in the middle of the die and their decode must reach the
gates at the macro blocks.

==================  ===============  ================
Gates               Enable setup     Macro input setup
                    (ps, worst)      (ps, worst)
==================  ===============  ================
group 1, read       415.9            280.4
group 2, read       448.6            335.7
group 1, write      1,401.8          1,437.8
group 2, write      837.4            867.8
==================  ===============  ================

The read enables keep over 400 ps in hand, so the bank read enables stay
as they are and are not decoded a cycle earlier. With ideal clocks the
worst design setup slack is +56.7 ps, in the estimator's lanes, as in
release 1.1. Placement left the gates 2.6 to 28.3 um from the macro clock
pins. The clock tree step places each gate beside its pin (record 24).
