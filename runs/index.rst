.. ----------------------------------------------------------------------------
.. index.rst : table of the flow runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each run below decided something. Its record gives the cause, the fix and the
figures before and after. Slack is setup slack at SS with 5% OCV and the
specification's uncertainty in picoseconds, from the flow's own timer before
routing and from the sign-off command after it. Hold is the worst hold slack
over all modes and corners, DRC counts the router's violations, and area is
the standard-cell and macro area. Overflow counts the tracks still over
capacity at the end of global routing, which detailed routing then cleared.
Run 5's overflow was not kept, because run 6 wrote over its route log, and
run 4's overflow and run 2's area were not recorded.
Run 7's area is 8,528 um2 of cells and 2,247 um2 of macros. Run 10 is the
ECO of release 1.1 on run 7's layout, whose overflow counts only the nets
that it routed again, and whose area is 8,585 um2 of cells and the same
macros. Run 11 rebuilt release 1.0 and the ECO from a clean checkout, with
both layouts identical to runs 7 and 10, and its row gives the ECO layout.
Runs 12 to 16 build the 1.1 GHz grade at a core period of 909 ps, and their
slack is against that period. Run 16 rebuilt all three layouts from a clean
checkout, with the grade identical to run 15, and its row gives the grade. Runs 12 and 14 were timed by the flow alone
after extraction, and runs 13 and 15 by the sign-off command. Runs 13 to 15
have 2,247 um2 of macros in their area.

Runs 23 to 25 build the low-power build at 1.0 GHz. Run 23's slack is at
placement with ideal clocks and run 24's after the trees, both from the
flow's own timer, and run 25's row gives its third layout. Run 26 rebuilt
all four layouts from a clean checkout, each identical to its run, and its
row gives the low-power build. Record 22
reads release 1.1's power report and built no layout, so it has no row.

Runs 27 to 29 build release 2.2: run 27's row gives the third layout of the
low-power base with its spare cells at placement, with ideal clocks from the
flow's own timer, run 28 its sign-off, and run 29 the metal-only hold ECO
on it, whose overflow counts only the nets that it routed again. Run 30
rebuilt all five layouts from a clean checkout, each identical to its run,
and its row gives the hold ECO; its one failed step is the grade's clock
check.

Runs 31 to 33 build release 2.3, the grade's new base at 1.1 GHz, and their
slack is against 909 ps: run 31's row gives the first placement with ideal
clocks from the flow's own timer, run 32's
the first clock trees from the flow's own timer, and run 33's the second
layout signed off. Run 34 rebuilt all five layouts from a clean checkout,
each identical to its run, with every step passed, and its row gives the
grade.

Runs 35 to 38 build release 2.4, the compact derivative in a slot of
17,559.5 um2: run 35's row gives the first placement with ideal clocks from
the flow's own timer, run 36's the second layout's global route with the
flow's timer, run 37's the first layout's clock trees, and run 38's the
second layout signed off. Run 39 rebuilt all six layouts from a clean
checkout, each identical to its run, with every step passed, and its row
gives the derivative.

Runs 40 to 42 build release 2.5, the capture mode. Run 40's row gives the
worst capture hold over the six signed-off layouts before any change
(release 1.0 at FF), run 41's the compact derivative's new layout from the
flow's own timer on extracted wires, and run 42's that layout signed off in
three modes. Run 43 rebuilt all six layouts from a clean checkout, each
identical to its run, with every step passed, and its row gives the
derivative.

Runs 44 to 46 build release 2.6, two RTL repairs laid out in the four
levels. Run 44 made no layout and has no figures. Run 45's row gives the
grade's layout from the flow's own timer on extracted wires, against its
909 ps period, and run 46's the grade signed off; the other three levels'
figures are in their records. Run 47 rebuilt the four layouts from a clean
checkout, three identical to their final layouts and the low-power build's
to its second, and its row gives the grade. Run 48 changes one bench test
and made no layout. Run 49 rebuilt the four layouts from a clean checkout,
each identical to its final layout, with every step passed, and its row
gives the grade.

====  ===================  =========  ========  ======  ======  ==========  =====  ==========  ============================
Run   Stage reached        WNS (ps)   TNS (ps)  Hold    Over-   DRC count   Cells  Area (um2)  Record
                                                        flow
====  ===================  =========  ========  ======  ======  ==========  =====  ==========  ============================
1     synthesis            +7 (est.)  0         n/a     n/a     n/a         52049  9680        `001_first_synthesis.rst`_
2     detailed placement   +31.4      0         n/a     n/a     n/a         52857  --          `002_first_placement.rst`_
3     GDS, timing checks   +27.6      0         +8.0    0       0           57751  10749       `003_first_route.rst`_
4     whole sign-off       +20.2      0         +8.3    --      0           57583  10720       `004_first_signoff.rst`_
5     whole sign-off       +24.7      0         +7.5    --      0           57589  10712       `005_power_grid.rst`_
6     make signoff, PASS   +23.8      0         +9.1    29      0           57463  10729       `006_first_full_pass.rst`_
7     make signoff, PASS   +25.2      0         +7.7    172     0           57976  10775       `007_group_bounds.rst`_
9     clean release, PASS  +25.2      0         +7.7    172     0           57976  10775       `009_release_1_0.rst`_
10    T312 ECO, PASS       +25.2      0         +7.7    2       0           58484  10832       `010_t312_eco.rst`_
11    clean release, PASS  +25.2      0         +7.7    2       0           58484  10832       `011_release_1_1.rst`_
12    detailed routing     +26.6      0         +8.9    166     0           --     --          `012_fast_first_placement.rst`_
13    GDS, timing checks   +25.4      0         +9.2    15      0           60704  11017       `013_fast_floorplan.rst`_
14    GDS                  +15.7      0         +8.8    0       0           60662  11016       `013_fast_floorplan.rst`_
15    whole sign-off       +24.2      0         +8.9    0       0           60643  11016       `015_fast_signoff.rst`_
16    clean build, OPEN    +24.2      0         +8.9    0       0           60643  11016       `016_fast_first_build.rst`_
20    sign-off, PASS       +24.2      0         +8.9    0       0           60643  11016       `020_fast_signoff_pass.rst`_
21    clean release, PASS  +24.2      0         +8.9    0       0           60643  11016       `021_release_2_0.rst`_
23    placement            +56.7      0         --      --      --          --     10510       `023_lp_first_placement.rst`_
24    clock trees          +26.9      0         +1.8    --      --          --     --          `024_lp_first_clock_tree.rst`_
25    sign-off, PASS       +30.7      0         +8.9    0       0           58716  10872       `025_lp_signoff.rst`_
26    clean release, PASS  +30.7      0         +8.9    0       0           58716  10872       `026_release_2_1.rst`_
27    placement            +30.0      0         --      --      --          --     10563       `027_spare_placement.rst`_
28    sign-off, PASS       +27.5      0         +7.9    0       0           58956  10924       `028_lp_base_signoff.rst`_
29    hold ECO, PASS       +27.5      0         +7.9    0       0           58956  10924       `029_hold_eco.rst`_
30    clean release, PASS  +27.5      0         +7.9    0       0           58956  10924       `030_release_2_2.rst`_
31    placement            +36.1      0         --      --      --          --     10733       `031_fast_base_placement.rst`_
32    clock trees          +19.8      0         +10.0   --      --          --     --          `032_fast_base_clock_tree.rst`_
33    sign-off, PASS       +21.0      0         +8.7    0       0           61260  11074       `033_fast_base_signoff.rst`_
34    clean release, PASS  +21.0      0         +8.7    0       0           61260  11074       `034_release_2_3.rst`_
35    placement            +31.7      0         --      --      --          --     10584       `035_compact_placement.rst`_
36    global routing       +22.0      0         +1.6    0       --          --     --          `036_compact_global_route.rst`_
37    clock trees          +19.4      0         +9.3    --      --          --     --          `037_compact_clock_tree.rst`_
38    sign-off, PASS       +27.2      0         +8.3    0       0           59683  10930       `038_compact_signoff.rst`_
39    clean release, PASS  +27.2      0         +8.3    0       0           59683  10930       `039_release_2_4.rst`_
40    capture analysis     --         --        -25.7   --      --          --     --          `040_capture_first_analysis.rst`_
41    GDS, capture repair  +16.9      0         +9.1    0       0           --     --          `041_compact_capture_layout.rst`_
42    sign-off, PASS       +25.9      0         +8.9    0       0           59628  10938       `042_compact_capture_signoff.rst`_
43    clean release, PASS  +25.9      0         +8.9    0       0           59628  10938       `043_release_2_5.rst`_
44    RTL repairs, bench   --         --        --      --      --          --     --          `044_settings_and_mailbox_repairs.rst`_
45    GDS, four levels     +15.2      0         +8.5    0       0           59772  11113       `045_four_layouts.rst`_
46    sign-off, PASS       +24.1      0         +4.3    0       0           59772  11113       `046_four_levels_signoff.rst`_
47    clean run, 51 of 52  +24.1      0         +4.3    0       0           59772  11113       `047_release_2_6.rst`_
48    bench, reset length  --         --        --      --      --          --     --          `048_ring_reset_length.rst`_
49    clean release, PASS  +24.1      0         +4.3    0       0           59772  11113       `049_release_2_6_clean_run.rst`_
50    bench, reset values  --         --        --      --      --          --     --          `050_bench_reset_values.rst`_
====  ===================  =========  ========  ======  ======  ==========  =====  ==========  ============================

Record 8, `008_hold_closure.rst`_, takes the three known hold risks in turn
on run 7's layout. It is a set of reports and built no layout. Records 17 to
19 change the bench (`017_bench_any_period.rst`_), sweep it over periods and
seeds (`018_bench_sweep.rst`_) and open M7 over the die margins in the
abstracts (`019_m7_margins.rst`_), and built no layout either. Run 20 signed
the grade off on run 15's layout with the changed bench, and run 21 rebuilt
all three layouts from a clean checkout, identical to runs 7, 10 and 15,
with every configuration signed off. Its row gives the grade.

.. _001_first_synthesis.rst: 001_first_synthesis.rst
.. _002_first_placement.rst: 002_first_placement.rst
.. _003_first_route.rst: 003_first_route.rst
.. _004_first_signoff.rst: 004_first_signoff.rst
.. _005_power_grid.rst: 005_power_grid.rst
.. _006_first_full_pass.rst: 006_first_full_pass.rst
.. _007_group_bounds.rst: 007_group_bounds.rst
.. _008_hold_closure.rst: 008_hold_closure.rst
.. _009_release_1_0.rst: 009_release_1_0.rst
.. _010_t312_eco.rst: 010_t312_eco.rst
.. _011_release_1_1.rst: 011_release_1_1.rst
.. _012_fast_first_placement.rst: 012_fast_first_placement.rst
.. _013_fast_floorplan.rst: 013_fast_floorplan.rst
.. _015_fast_signoff.rst: 015_fast_signoff.rst
.. _016_fast_first_build.rst: 016_fast_first_build.rst
.. _017_bench_any_period.rst: 017_bench_any_period.rst
.. _018_bench_sweep.rst: 018_bench_sweep.rst
.. _019_m7_margins.rst: 019_m7_margins.rst
.. _020_fast_signoff_pass.rst: 020_fast_signoff_pass.rst
.. _021_release_2_0.rst: 021_release_2_0.rst
.. _022_power_cause.rst: 022_power_cause.rst
.. _023_lp_first_placement.rst: 023_lp_first_placement.rst
.. _024_lp_first_clock_tree.rst: 024_lp_first_clock_tree.rst
.. _025_lp_signoff.rst: 025_lp_signoff.rst
.. _026_release_2_1.rst: 026_release_2_1.rst
.. _027_spare_placement.rst: 027_spare_placement.rst
.. _028_lp_base_signoff.rst: 028_lp_base_signoff.rst
.. _029_hold_eco.rst: 029_hold_eco.rst
.. _030_release_2_2.rst: 030_release_2_2.rst
.. _031_fast_base_placement.rst: 031_fast_base_placement.rst
.. _032_fast_base_clock_tree.rst: 032_fast_base_clock_tree.rst
.. _033_fast_base_signoff.rst: 033_fast_base_signoff.rst
.. _034_release_2_3.rst: 034_release_2_3.rst
.. _035_compact_placement.rst: 035_compact_placement.rst
.. _036_compact_global_route.rst: 036_compact_global_route.rst
.. _037_compact_clock_tree.rst: 037_compact_clock_tree.rst
.. _038_compact_signoff.rst: 038_compact_signoff.rst
.. _039_release_2_4.rst: 039_release_2_4.rst
.. _040_capture_first_analysis.rst: 040_capture_first_analysis.rst
.. _041_compact_capture_layout.rst: 041_compact_capture_layout.rst
.. _042_compact_capture_signoff.rst: 042_compact_capture_signoff.rst
.. _043_release_2_5.rst: 043_release_2_5.rst
.. _044_settings_and_mailbox_repairs.rst: 044_settings_and_mailbox_repairs.rst
.. _045_four_layouts.rst: 045_four_layouts.rst
.. _046_four_levels_signoff.rst: 046_four_levels_signoff.rst
.. _047_release_2_6.rst: 047_release_2_6.rst
.. _048_ring_reset_length.rst: 048_ring_reset_length.rst
.. _049_release_2_6_clean_run.rst: 049_release_2_6_clean_run.rst
.. _050_bench_reset_values.rst: 050_bench_reset_values.rst
