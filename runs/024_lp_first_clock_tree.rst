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
used for this report. The way the step hangs the macro gates took four
tries, each read on this report and, for the last two, on the final layout.

Tries
=====

In every try the step cuts each gate's clock pin before the trees are
built, places the gate beside its macro pin and, after the trees, picks the
leaf nearest the pin among the leaves of the macro's launching registers
(else of its domain). The gate must take that leaf buffer's place.

1. The gate hung on the net feeding the leaf's buffer, the leaf chosen by
   the distance from that buffer. The four read pins in each block's far
   row found no core_clk leaf within 30 um, since the read registers beside
   them sit behind their own gates. Two group 1 gates took a leaf 52.5 um
   away whose feed is driven by a BUFx4, and the gates' pins and wire
   delayed that feed's leaf by about 70 ps.
2. The leaf chosen by the distance from the feed's driver, and that driver
   raised to BUFx16f (commit 6889a1b). The trees met their limits, but the
   group 2 read gates, all four on one feed 51 to 61 um away, saw 78.7 ps
   of clock-pin slew at TT here and 84.4 ps in the first routed layout
   (record 25), over the 60 ps that sign-off sets for register clock pins,
   and the feed's two register gates rose to 71 ps.
3. The gates below one feed on a BUFx16f of their own, driven from the net
   above the feed's driver, so that the buffer stands at that driver's
   level and the gate at its leaf buffer's. Placed among the gates, the
   buffer's input wire raised the register gates on the net above to
   61.6 ps at TT in the routed layout.
4. As 3, with the buffer placed halfway between the feed's driver and its
   gates. This is the build's tree.

================  ===============  ===============  ===============  ===============
At SS, CTS        Try 1            Try 2            Try 3            Try 4
================  ===============  ===============  ===============  ===============
core_clk          373.5 / 91.2 ps  323.3 / 44.3 ps  332.6 / 65.5 ps  331.3 / 65.2 ps
fe1_clk           326.0 / 42.9 ps  306.9 / 25.1 ps  303.0 / 20.0 ps  302.0 / 18.9 ps
fe2_clk           334.7 / 43.6 ps  314.7 / 28.4 ps  309.5 / 15.2 ps  314.0 / 20.4 ps
macro gate slew   --               78.7 ps (TT)     33.8 ps (TT)     43.0 ps (TT)
================  ===============  ===============  ===============  ===============

Each clock cell gives insertion delay and skew over the register and latch
clock pins and both clock pins of every macro, without derates, and the
last row the worst clock-pin slew at a macro gate. In try 4 the core_clk
extremes are macro read pins: group 1's banks 0 and 2 (the earliest) hang
below the net above a leaf, and banks 1 and 3 (the latest) below a feed
deeper in the tree. Seven gate buffers serve the sixteen gates.

Try 4
=====

Every macro clock pin is driven by its ICGx8DC, 2.2 to 6.3 um away. The
table gives the worst figure over the sixteen macro clock pins in each
corner and mode: slew at the gate's clock pin and at the macro pin, hold
slack at the macro's inputs, and setup and hold slack at the gates' ENA
pins.

=====  ======  =========  =========  ===========  =========  =========  ===========
Mode   Corner  Gate slew  Pin slew   Hold at the  ENA setup  ENA hold   Hold in the
               (ps, max)  (ps, max)  macro (ps)   (ps)       (ps)       design (ps)
=====  ======  =========  =========  ===========  =========  =========  ===========
func   SS      49.0       37.1       81.9         271.8      170.9      27.6
func   TT      43.0       26.3       39.7         418.1      109.4      16.7
func   FF      41.9       20.8       15.4         496.2      74.8       10.0
shift  SS      49.0       37.1       81.9         --         170.9      27.6
shift  TT      43.0       26.3       39.7         --         109.4      16.7
shift  FF      41.9       20.8       15.4         --         74.8       10.0
=====  ======  =========  =========  ===========  =========  =========  ===========

Hold includes the 10 ps of hold uncertainty. The shift figures equal the
functional ones at the macro pins because both modes time the same trees
from the clock muxes. The enable setup in shift is against the 10 ns scan
period and is not listed. Over all 167 clock gates the worst clock-pin slew
at TT is 61.3 ps here, at ``u_ingest1.u_input_gate``, whose net above also
feeds two gate buffers, and 59.6 ps in the routed layout (record 25).
Setup at SS is met by 25.2 ps in functional mode, and the hold repair added
2,840 cells, 2.03% of the cell area. Routing repairs hold again on the
global routes, and the sign-off command judges the final figures.
