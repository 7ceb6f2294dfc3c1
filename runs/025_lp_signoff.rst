.. ----------------------------------------------------------------------------
.. 025_lp_signoff.rst : sign-off of the low-power build
.. ----------------------------------------------------------------------------

========================================
Run 25: sign-off of the low-power build
========================================

Run 25 takes run 24's trees through routing (``make lp-layout``) and signs
the layout off with ``signoff run signoff/rlm_top_lp.toml``. It took three
layouts. The first failed one check and was built again with one more
repair step. The second passed, but its macro gates' clock pins read
84.4 ps of slew at TT, so the clock tree step changed (try 4 of record 24)
and the third layout was signed off with ``--record``: SIGNOFF PASS in 18.9
minutes, from the flow of commit b8d2c4d.

First sign-off
==============

Global routing ended with no overflow, and the router with no violation.
The sign-off command passed 27 checks and failed ``electrical``:

::

    FAIL  electrical   11 of 13 items passed, 238 s
            fail slew/func/SS: 1 pins over; worst hold9636/Y 0.343 ns (at most 0.32)

The delay cell ``hold9636`` (HB1xp67) was placed by the hold repair on the
global routes, after that stage's slew repair. It drove ``wdata_in[30]`` of
the macros of banks 1 and 3 of group 1, 18 um apart, from 26 um away. The
clock tree step already repairs slew after its hold repair, and the route
stage did not. The build's layout options now add ``hold_slew_repair``,
which runs that repair on the global routes too. The option changes
nothing in the other builds.

Second and third sign-offs
==========================

The second layout, with try 2's trees, passed all 28 checks that apply at
33.016 mW. Read on it, the group 2 read gates saw 84.4 ps of clock-pin
slew at TT and the register gates of their feed 71 ps, against at most
34 ps at any clock gate of release 1.1. Sign-off holds only register clock
pins to 60 ps, so it did not see them. The third layout takes try 4's
trees, and its sign-off passed all 28 checks and wrote its 14 figures to
the record. Global routing ended with no overflow, and the router with no
violation.

==============================  ====================  ===================
Figure                          Release 1.1 (run 21)  Run 25, third
==============================  ====================  ===================
setup at SS with OCV            +25.2 ps              +30.7 ps
hold, all modes and corners     +7.7 ps               +8.9 ps
core_clk skew, insertion (SS)   41.5, 304.8 ps        63.7, 313.4 ps
fe1_clk skew, insertion (SS)    39.7, 312.3 ps        19.7, 277.5 ps
fe2_clk skew, insertion (SS)    41.1, 334.9 ps        23.2, 296.6 ps
worst clock gate slew (TT)      34.1 ps               59.6 ps
hold cells                      2.76% of area         2.83% of area
SLVT cells                      9.70%                 7.99%
standard cells (final)          58,484                58,716
static IR drop (VDD)            1.43%                 0.76%
coverage, lines and branches    94.60%, 90.51%        94.60%, 90.51%
mutants caught, all / control   28 of 30, 16 of 20    27 of 30, 16 of 20
workload power                  65.702 mW             32.922 mW
==============================  ====================  ===================

The project's checks on the final layout: the placement check, the LEF
against release 1.0's (equal), every macro clock pin driven by its bank's
gate, the clock check at SS, TT and FF, the cell check, the scan shift
through all eight chains, the four-state reset simulation of the gated
RTL (8 of 8 items), the shift exception proof and the view check (45 of 45
items) all pass, and the abstract has 965 free M7 tracks over the die.

.. image:: ../doc/images/rlm_top_lp_final.png
   :width: 600
   :alt: Routed layout of rlm_top_lp, run 25, third layout

The picture is drawn by ``flow/image.tcl`` from the final DEF of run 25's
third layout (``make lp-layout``). It shows release 1.0's outline, macro blocks, M7
bands and pins, with the 10.8 um passage between each block's macro rows.

Power
=====

``make power-split`` gives the parts against release 1.1's sign-off of
run 21. The sixteen gates take 0.025 mW and their seven buffers 0.093 mW.

======================  =========  =========  =========
Part                    Release    Run 25     Change
                        1.1 (mW)   (mW)       (mW)
======================  =========  =========  =========
``power_mw``            65.702     32.922     -32.781
macros                  55.804     23.178     -32.626
- clock pins            34.744     2.116      -32.628
- stated                20.000     20.000     0
clock network           2.786      2.701      -0.085
sequential              4.161      4.128      -0.033
combinational           2.951      2.915      -0.037
leakage                 1.122      1.117      -0.005
======================  =========  =========  =========

The macro clock pins draw 2.116 mW, the figure that record 22 estimated
from release 1.1's enables. The workload reads a macro in 4.92% of core
cycles and writes in 10.00% and 6.67% of the front-end cycles. With both
streams and the estimator busy in every cycle the pins would draw at most
8.7 mW (specification, section 17.4), about 39.5 mW in all. Every figure
rests on the macro's Liberty view and its stated 2.5 mW, so it is an
estimate.

Mutants
=======

The mutation check caught 27 of 30 mutants and 16 of 20 on control, and
proved 2 and 3 others equivalent. Seven survive. Mutant 14 is new and lies
in the gating lines: the macro's ``wen_in`` held at 1 behind its write
gate. With ``scan_en`` low the macro writes on the same edges, and ``make
proofs-lp`` proves it so on the gated copy. With ``scan_en`` high every
edge passes and the mutant writes on each, which changes contents that no
function defines after a shift, so that proof holds ``scan_en`` low. The
other six are release 1.1's survivors under new numbers, proved again on
the gated copy by the same target, which read release 1.1's package. All
seven passed in 16.4 minutes (16, 105, 73, 694, 4, 65 and 11 s for
survivors 5, 14, 21, 90, 107, 109 and 112). Mutant 90's proof took 694 s
of its 900 s limit, more than in any earlier run.
