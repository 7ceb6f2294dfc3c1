.. ----------------------------------------------------------------------------
.. 028_lp_base_signoff.rst : sign-off of the low-power base with its spares
.. ----------------------------------------------------------------------------

==================================================
Run 28: sign-off of the low-power base with spares
==================================================

Run 28 signs off the third layout of record 27, the low-power build with
its 65 spare modules and its kept cut points, with ``signoff run
signoff/rlm_top_lp.toml`` (23.8 minutes, SIGNOFF PASS, 29 checks passed and
frozen, antenna, rebuilt, levels and faults not applicable), and runs the
build's own checks on it. The locked limits are unchanged.

The project's checks on the final layout all passed: ``lp-check`` (with the
spares, their reach and the damaged module case), ``lp-scan``,
``lp-exceptions``, ``lp-clocks``, ``lp-clocks-damaged``, ``lp-cells``,
``lp-lef`` (the abstract equals release 1.0's), ``lp-gate-drivers`` and
``lp-xreset``. The free M7 tracks of its abstract were counted by
``scripts/count_m7_tracks.tcl``: 965 of 2,762, where 921 are required.

================================  ====================  ====================
Figure                            Run 25 (release 2.1)  Run 28, base
================================  ====================  ====================
setup at SS with OCV              +30.7 ps              +27.5 ps
hold, all modes and corners       +8.9 ps               +7.9 ps (FF)
core_clk skew, insertion (SS)     63.7, 313.4 ps        27.5, 279.5 ps
fe1_clk skew, insertion (SS)      19.7, 277.5 ps        28.4, 269.4 ps
fe2_clk skew, insertion (SS)      23.2, 296.6 ps        33.1, 272.2 ps
worst clock gate slew (TT)        59.6 ps               42.4 ps
worst macro clock pin slew (TT)   --                    24.4 ps
hold cells                        2.83% of area         2.66% of area
SLVT cells                        7.99%                 7.48%
standard cells (final)            58,716                58,956
spare cells                       none                  910 in 65 modules
static IR drop (VDD)              0.76%                 0.74%
workload power (estimate)         32.922 mW             33.100 mW
free M7 tracks                    965                   965
================================  ====================  ====================

Clock figures come from the project's clock check with each corner timed
alone; run 25's check read no macro clock pin. The 0.18 mW of power added
was not split by part. The spare flops are 65 more clock sinks (8,497 in
the tree), and their D inputs are tied, so they switch no data.
