.. ----------------------------------------------------------------------------
.. 045_four_layouts.rst : the four levels laid out from the repaired RTL
.. ----------------------------------------------------------------------------

===================================================
Run 45: the four levels laid out from repaired RTL
===================================================

Run 45 lays out every level that the project delivers from the RTL of
record 44: the release (``make layout``), now from release 1.1's patched
copy, the low-power build (``make lp-layout``), now from release 2.2's, the
grade (``make fast-layout``) and the compact derivative (``make
compact-layout``). Each ran at eight threads from synthesis, with the
options of its previous layout. The layouts were judged on their first
sign-off timing (``signoff run ... --only timing``) and the project's
checks, and the causes below were fixed before the final layouts, each in
the flow or the synthesis settings.

Fixes
=====

* The grade missed sign-off's slew limit at 16 scan_en pins, 409 to 418 ps
  against 320 ps at SS. The scan_en slew pass on the global routes had
  split the net of an inverter (``rebuffer33``, INVx1) with a BUFx3, and
  joining that buffer to its loads' group bound then moved it about 120 um,
  so the inverter drove 123 um again. With ``scan_en_slew=2`` the pass runs
  a second time on the legal places, and the flow's report after
  extraction lists no scan_en pin over the limit.
* The low-power build missed capture setup at SS by 369.5 ps at 516
  clock-gate test enables, scan_en's late edge at 8.5 ns, as the compact
  derivative had before release 2.5. With the option ``capture`` its
  repairs see the capture scenes, and the flow reads +394.4 ps there on
  the final layout.
* The release missed sign-off's clock-pin slew at TT by 0.6 ps at one
  register (``u_buffer1.bank_read_done[3]``, 60.613 ps), at the far end of a
  leaf net that a BUFx16f drives over 35 by 24 um. The new stage
  ``clock_eco`` swaps that driver to the SLVT cell of the same footprint on
  the routed database, and the pin reads 58.5 ps in the flow's timing. The
  other three layouts need no swap (37.3 to 50.9 ps), and their DEFs were
  rebuilt through the new stage unchanged.
* The grade's placement check failed its utilization at the floorplan,
  54.3% with spares against 52 +- 2. Its netlist had grown by 84.7 um2 to
  7,543.8 um2 of cells with the estimator's grid settings. Synthesis trials
  at the grade's period gave 7,437.6 um2 with no price on the faster
  threshold but 35.7% SLVT cells, 7,485 to 7,561 um2 at prices of 0.01 to
  0.03, and 7,348.5 um2 at high effort with the default price. The grade
  now synthesizes at high effort and starts at 53.2%.
* The grade's abstract then differed from the release's. Its router had
  run ``fe2_pilot_data[1]`` up the east die margin on M7 (x = 175.568
  um), where the abstract must leave M7 open for the top. The option
  ``m7_margins`` blocks M7 over both margins while the grade routes, and
  its LEF equals the release's again. The low-power build's router had
  done the same on the same net, which ``make signoff``'s LEF comparison
  found (record 47), and the low-power build was laid out once more with
  the option. The compact derivative's router runs one wire on M7 in the
  west margin, and its abstract keeps 915 free tracks against the 873 it
  needs, so its layout stands and the wire is listed.

Layouts
=======

The table gives the flow's own figures. Slack is from the flow's timer in
func after extraction (setup at SS, hold at FF), overflow is global
routing's at the end, and the cell shares are by area from
``final/cells.rpt``.

=========================  ==============  ==============  ==============  ==============
Figure                     Release         Low-power       Grade           Compact
=========================  ==============  ==============  ==============  ==============
overflow, first pass       10,488          7,486           10,479          7,256
overflow at the end        135 (M6 134)    0               0               0
setup, global route        +14.9 ps        +17.4 ps        +10.0 ps        +6.6 ps
setup, extracted           +17.6 ps        +15.3 ps        +15.2 ps        +16.3 ps
hold, extracted            +8.0 ps         +8.7 ps         +8.5 ps         +8.7 ps
placed cells               59,643          60,603          59,772          60,021
hold cells, area           3.16%           3.17%           3.20%           2.96%
SLVT cells, area           5.41%           5.20%           13.23%          5.08%
router violations          0               0               0               0
final DEF (sha256)         92418f7a        052bc706        7443cd64        0bd3ce4a
=========================  ==============  ==============  ==============  ==============

The grade's setup is against its 909.1 ps period. The release's overflow
at the end, 135 tracks on M6 and M5, is of the same kind as release 1.0's
172 (run 7), and detailed routing cleared it. The compact derivative's
options and layout are run 41's, on the new netlist.

.. image:: ../doc/images/rlm_top_release_2_6.png
   :width: 600

The pictures of the other three layouts are
``doc/images/rlm_top_lp_release_2_6.png``,
``doc/images/rlm_top_fast_release_2_6.png`` and
``doc/images/rlm_top_compact_release_2_6.png``. Their sign-off is in
record 46.
