.. ----------------------------------------------------------------------------
.. 029_hold_eco.rst : the hold after radio link failure as a metal-only ECO
.. ----------------------------------------------------------------------------

=================================================================
Run 29: the hold after radio link failure as a metal-only ECO
=================================================================

Run 29 makes the change of specification section 18 on the base of record
28 with ``make lp-eco`` (``flow/eco_hold.tcl``, 38 s on eight threads) and
signs it off with ``signoff run signoff/rlm_top_lp_eco.toml --record``:
SIGNOFF PASS, 29 checks passed, in 20.6 minutes. It took two layouts.

First ECO
=========

The cut logic mapped onto the spare types (``make lp-eco-cut``) is 43
gates and 6 flops. The first ECO bound 49 spares and changed 72 nets,
repaired no hold and routed with no violation, but its sign-off failed
three checks:

::

    FAIL  frozen       10 of 12 items passed
            fail layer/M7: 11 changes: _001483_ (VIA67 new at 122 23.696), ...
    FAIL  equiv        5 of 6 items passed
            fail registers: 2 of 8505 registers' next states differ from the
            synthesised netlist: g_indication[0].u_indication.held_valid,
            g_indication[1].u_indication.held_valid
    FAIL  gatesim      22 of 24 items passed
            fail final/test=noise,hold_release: ... missing event 20010006

Eleven changed nets had been routed up to M7, which the [frozen] table
holds with the upper layers; none of them had wire on M7 in the base. The
changed nets now keep to M2 to M6 (``set_net_routing``). Synthesis had
shared the kept ``current_valid`` with the held slot's next state (an AND3
before ``held_valid``'s D in each group), and the cut moved that gate to the
masked net, so a decision under the mask was lost to the held slot too. A
load of a cut net now stays on it when its logic reaches only registers
that the change leaves unmasked, the held slot's, and the script stops if a
load reaches both kinds. On the second ECO, built from the same base,
``frozen``, ``equiv``, ``rtl`` and ``gatesim`` passed in a run of those
checks alone, and the whole sign-off then passed.

Result
======

==============================  =====================  =====================
Figure                          Base (run 28)          ECO (run 29)
==============================  =====================  =====================
setup at SS with OCV            +27.5 ps               +27.5 ps
hold, all modes and corners     +7.9 ps (FF)           +7.9 ps (FF)
core_clk skew, insertion (SS)   27.5, 279.5 ps         27.4, 279.5 ps
worst clock gate slew (TT)      42.4 ps                42.4 ps
hold cells, SLVT cells          2.66%, 7.48%           2.66%, 7.48%
workload power (estimate)       33.100 mW              33.100 mW
static IR drop (VDD)            0.74%                  0.74%
wire length                     346,654 um             347,599 um
cells added, removed, moved     --                     0, 0, 0
nets rerouted                   --                     84 (goal at most 500)
router violations               0                      0
==============================  =====================  =====================

The figures are sign-off's, but for skew, insertion, gate slew and the
cell shares, which are the project's clock and cell checks. [frozen] found
no change to the ports, pins, pin order, outline, base layers (every cell
and its place, fill included), clock trees, or the wires and vias of M7 to
M9 and V6 to V8. The rerouted nets are the 72 that the change touched and
the tie nets of the 12 modules whose spares it used, which lost loads.
Their old wiring lay on M1 to M6 (M4 to M6 on 9, 4 and 1 of them) and
their new wiring on M1 to M6 (M6 on 23). Sign-off's equivalence proved
the ECO's netlist against the resynthesized patched RTL, and its mutants
gave the seven survivors of the low-power build, 27 of 30 and 16 of 20
caught, proved unobservable on the patched copy by ``make proofs-lp-eco``.

The project's checks on the ECO's layout passed: ``lp-eco-check`` (the
spares by type, 49 of them used, and their reach, unchanged at 14.4 um),
``lp-eco-scan`` (eight chains of 1,061 or 1,062 flops shifted, the six
used flops among them), ``lp-eco-exceptions``, ``lp-eco-clocks``,
``lp-eco-cells`` and ``lp-eco-xreset`` on the patched RTL, and ``make
lp-eco-views`` wrote and checked its views (45 items).

The 84 rerouted nets are listed below, as ``flow/eco_hold.tcl`` names them
in ``eco.rpt`` and the sign-off's [frozen] check counted them. The 43 nets
named ``eco_hold_*`` are new, and the rest are nets of the base.

.. code-block:: text

   _000847_ _000848_ _000849_ _000850_ _000851_ _000852_ _001482_ _001483_
   _001505_ _007276_ _007277_ _007279_ _039687_ _047001_ eco_hold_007
   eco_hold_008 eco_hold_009 eco_hold_010 eco_hold_011 eco_hold_012
   eco_hold_013 eco_hold_014 eco_hold_015 eco_hold_016 eco_hold_017
   eco_hold_018 eco_hold_019 eco_hold_020 eco_hold_021 eco_hold_022
   eco_hold_023 eco_hold_024 eco_hold_025 eco_hold_026 eco_hold_027
   eco_hold_028 eco_hold_029 eco_hold_030 eco_hold_031 eco_hold_032
   eco_hold_033 eco_hold_034 eco_hold_035 eco_hold_036 eco_hold_037
   eco_hold_038 eco_hold_039 eco_hold_040 eco_hold_041 eco_hold_042
   eco_hold_043 eco_hold_current_valid_held_0_ eco_hold_current_valid_held_1_
   eco_hold_read_word_0_new eco_hold_read_word_25_new
   eco_hold_read_word_3_new eco_hold_reply_word_0_new
   g_indication[0].u_indication.current_valid
   g_indication[0].u_indication.link_failure
   g_indication[1].u_indication.current_valid
   g_indication[1].u_indication.link_failure spare_13_qn spare_22_qn
   spare_23_qn spare_24_qn spare_28_qn spare_29_qn u_core_regs.clear_write
   u_core_regs.read_word[0] u_core_regs.read_word[25]
   u_core_regs.read_word[3] u_ring.reply_word[0] spare_13_tie spare_16_tie
   spare_22_tie spare_23_tie spare_24_tie spare_28_tie spare_29_tie
   spare_32_tie spare_33_tie spare_40_tie spare_41_tie spare_42_tie

Spares used
===========

The 49 spares came from 12 modules of the south band (13, 16, 22, 23, 24,
28, 29, 32, 33, 40, 41 and 42). The two cut loads kept on
``current_valid`` are the AND3 gates ``_090287_`` and ``_083943_``. The
distance is the largest of the Manhattan distances from the spare to the
cells on its nets; its median is 19.4 um, and 6 spares reach more than
30 um (72.1 um at most: the inverter of the core reset, whose net from
the synchronizer also reaches cells far from the band). No delay cell was needed for hold. The table is
copied from ``build/lp_eco/final/eco.rpt``, which ``flow/eco_hold.tcl``
writes.

==================  ==============  ========  ========  ========
Spare               Type            x (um)    y (um)    Pins (um)
==================  ==============  ========  ========  ========
spare_29_flop       SDFHx1 (flop)     110.56     44.15       9.7
spare_24_flop       SDFHx1 (flop)     130.54     34.16      22.0
spare_22_flop       SDFHx1 (flop)     100.58     34.16      20.0
spare_13_flop       SDFHx1 (flop)     110.56     23.09      31.1
spare_28_flop       SDFHx1 (flop)     110.56     34.42      11.7
spare_23_flop       SDFHx1 (flop)     120.56     34.16      22.7
spare_32_inv0       INVx1             118.94     44.69      10.4
spare_29_inv0       INVx1             108.94     44.69      72.1
spare_41_inv0       INVx1             118.94     55.22      23.2
spare_40_nand       NAND2x1           109.35     55.22      31.6
spare_29_aoi21      AOI21x1           110.05     44.69      20.3
spare_28_oai21      OAI21x1           110.48     33.88      12.6
spare_28_inv0       INVx1             108.94     33.88      11.1
spare_32_inv1       INVx1             119.10     44.69      22.0
spare_32_aoi21      AOI21x1           120.04     44.69      31.1
spare_29_inv1       INVx1             109.11     44.69      19.4
spare_29_nand       NAND2x1           109.35     44.69      19.2
spare_23_oai21      OAI21x1           120.47     33.88      22.9
spare_16_inv0       INVx1             118.94     23.36      12.1
spare_32_nand       NAND2x1           119.34     44.69      20.8
spare_32_nor        NOR2x1            119.66     44.69      20.2
spare_41_nand       NAND2x1           119.34     55.22      11.2
spare_33_nand       NAND2x1           129.33     44.69      12.9
spare_42_nor        NOR2x1            129.65     55.22      20.8
spare_41_inv1       INVx1             119.10     55.22       8.4
spare_41_aoi22_1    AOI22x1           118.80     54.95      19.0
spare_42_inv0       INVx1             128.93     55.22      10.4
spare_41_aoi21      AOI21x1           120.04     55.22      15.4
spare_40_inv1       INVx1             109.11     55.22      12.6
spare_40_inv0       INVx1             108.94     55.22      14.2
spare_40_aoi21      AOI21x1           110.05     55.22      19.0
spare_33_nor        NOR2x1            129.65     44.69      13.2
spare_41_aoi22_0    AOI22x1           118.26     54.95      19.4
spare_41_nor        NOR2x1            119.66     55.22      20.9
spare_33_aoi21      AOI21x1           130.03     44.69      20.9
spare_24_inv0       INVx1             128.93     33.88      11.9
spare_42_inv1       INVx1             129.09     55.22      19.0
spare_42_nand       NAND2x1           129.33     55.22      20.2
spare_33_inv0       INVx1             128.93     44.69      19.0
spare_41_oai21      OAI21x1           120.47     55.22      19.0
spare_29_nor        NOR2x1            109.67     44.69      11.6
spare_23_nor        NOR2x1            119.66     33.88      31.6
spare_28_nand       NAND2x1           109.35     33.88      21.9
spare_28_nor        NOR2x1            109.67     33.88      17.4
spare_13_nor        NOR2x1            109.67     23.62      29.0
spare_29_oai21      OAI21x1           110.48     44.69      20.4
spare_23_aoi21      AOI21x1           120.04     33.88      33.4
spare_32_oai21      OAI21x1           120.47     44.69      21.9
spare_24_aoi21      AOI21x1           130.03     33.88      29.1
==================  ==============  ========  ========  ========

.. image:: ../doc/images/rlm_top_lp_eco_spares.png
   :width: 600
   :alt: The ECO's layout with the used spares marked

The picture, drawn by ``scripts/draw_spares.py`` from the ECO's final DEF
and report, marks the spare modules in red and the 49 used spares in green.
