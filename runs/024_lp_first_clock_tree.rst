.. ----------------------------------------------------------------------------
.. 024_lp_first_clock_tree.rst : first clock trees of the low-power build
.. ----------------------------------------------------------------------------

==================================================
Run 24: first clock trees of the low-power build
==================================================

Run 24 builds the clock trees on run 23's placement (``make lp-cts``) and
reads them with ``make lp-macro-gates``, one session for each corner and
mode with that corner's libraries alone, placement parasitics and the
mode's constraints as they stand. The layout tool's timer passes the edge
through a gate whose SE is held at 1, so the shift rows are timed with
``scan_en`` at 1, and the report fails on a macro pin that no edge reaches.
OpenROAD's timer with the kit's Liberty passes no such edge, so it is not
used for this report.

First try
=========

The clock tree step first cut each gate's clock pin, placed the gate beside
its macro pin and hung it on the net feeding the leaf nearest the pin, by
the distance from the leaf's buffer. The four read pins of the two macros
in each block's far row found no core_clk leaf within 30 um, since the
read registers beside them sit behind their own gates. Two of them, in
group 1, took a leaf 52.5 um away whose feed is driven by a BUFx4. The
gates' pins and the long wire to them delayed that BUFx4's leaf by about
70 ps, and the gates came on top of it.

=============  ==================  ==============  ================
Clock at SS    First try           Second try      Limit
=============  ==================  ==============  ================
core_clk       373.5 / 91.2 ps     323.3 / 44.3    350 / 80 ps
fe1_clk        326.0 / 42.9 ps     306.9 / 25.1    350 / 80 ps
fe2_clk        334.7 / 43.6 ps     314.7 / 28.4    350 / 80 ps
ring_clk       297.8 / 3.7 ps      297.7 / 3.6     350 / 80 ps
=============  ==================  ==============  ================

Each cell gives insertion delay and skew over the register and latch clock
pins and both clock pins of every macro, without derates. The latest
core_clk sinks of the first try were the two gated read pins (373.5 ps)
and the registers on the slowed leaf (360.4 ps).

Fix
===

For a gate, the step now measures the distance from the feed's driver, and
raises that driver to BUFx16f, as it raises a leaf buffer that takes an
ungated macro (commit 6889a1b). Macros without a gate are hung as before.

Second try
==========

Every macro clock pin is driven by its ICGx8DC, 2.2 to 6.3 um away. The
table gives the worst figure over the sixteen macro clock pins in each
corner and mode: slew at the pin, hold slack at the macro's inputs, and
setup and hold slack at the gates' ENA pins.

=====  ======  =========  ===========  =========  =========  ===========
Mode   Corner  Pin slew   Hold at the  ENA setup  ENA hold   Hold in the
               (ps, max)  macro (ps)   (ps)       (ps)       design (ps)
=====  ======  =========  ===========  =========  =========  ===========
func   SS      37.5       60.6         272.6      161.9      29.1
func   TT      26.5       23.7         440.1      105.3      16.5
func   FF      20.9       1.8          533.3      72.6       1.8
shift  SS      37.5       60.6         --         161.9      29.1
shift  TT      26.5       23.7         --         105.3      16.5
shift  FF      20.9       1.8          --         72.6       1.8
=====  ======  =========  ===========  =========  =========  ===========

Hold includes the 10 ps of hold uncertainty. Ten of the sixteen gates
hang on a feed whose driver stands more than 30 um away (36.2 to 61.2 um),
and all four of group 2's read gates share one feed. Nothing flags such a
hang, and the skew above is the only measure of it. The worst macro pin at FF is
group 2's bank 3 write side (1.8 ps), where the gate's clock arrives from
the feed net and the launching ingest registers from the leaf below it.
The shift figures equal the functional ones at the macro pins because both
modes time the same trees from the clock muxes. The enable setup in shift
is against the 10 ns scan period and is not listed. Setup at SS is met by
26.9 ps in functional mode, and the hold repair added 2,894 cells, 2.07% of
the cell area. Routing repairs hold again on the global routes, and the
sign-off command judges the final figures.
