.. ----------------------------------------------------------------------------
.. 046_four_levels_signoff.rst : the four levels signed off in three modes
.. ----------------------------------------------------------------------------

=================================================
Run 46: the four levels signed off in three modes
=================================================

Run 46 signs off the four layouts of record 45 with ``signoff run
signoff/L.toml --record -j 6``, into the folders that ``make signoff``
uses (``build/signoff/full``, ``lp``, ``fast`` and ``compact``), two or
three side by side. Each final run gave SIGNOFF PASS with 28 checks passed
and replaced its level's rows of ``runs/signoff.csv``. The project's checks
on these layouts are those of the clean run in record 47, and for the
low-power build's third layout its steps run one by one there.

::

   SIGNOFF PASS rlm_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rlm_top_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rlm_top_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rlm_top_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Runs that failed
================

* The release's first run failed the clock item by 0.6 ps at one register
  clock pin, which led to the clock ECO stage (record 45)::

     fail slew/func/TT: 60.613 ps (at most 60), u_buffer1.bank_read_done[3]$_SDFF_PP0_/CLK; 1 of 8628 pins over

* The grade's first layout failed the electrical item at 16 scan_en pins
  (409 to 418 ps at SS), and its second passed every item but was replaced
  for its utilization and abstract (record 45). The third layout's first
  run failed capture hold at FF at two synchronizer first stages, by 0.67
  and 0.1 ps, because its exception file had been written from the flow's
  own extraction, on which those two met. The file was written again from
  that run's sign-off parasitics (five first stages), and the next run
  passed::

     fail hold/capture/FF: -0.000671 ns (at least 0), u_hand2.dst_busy_launch$_SDFF_PP0_/QN to u_hand2.u_peer_sync_src.stage[0][0]$_DFF_P_/D; 2 of 26961 endpoints miss

* The low-power build's first timing run failed capture setup at SS by
  369.5 ps at 516 clock-gate test enables, which led to the option
  ``capture`` (record 45). Its second layout passed sign-off, but its
  abstract differed from the release's by an M7 wire in the east die
  margin (record 47), and the third layout, with the option
  ``m7_margins``, was signed off again with ``--record``.

Slack
=====

The table gives each level's worst slack in ps at SS and FF in each mode.

================  ========  =========  =========  =========  =========
Level             Mode      Setup SS   Setup FF   Hold SS    Hold FF
================  ========  =========  =========  =========  =========
release           func      +28.9      +272.8     +20.7      +7.7
release           shift     +4,284.5   +4,541.5   +20.7      +7.7
release           capture   +36.6      +613.0     +16.8      +1.9
low-power build   func      +24.2      +276.3     +21.7      +9.0
low-power build   shift     +4,313.7   +4,517.4   +21.7      +9.0
low-power build   capture   +403.0     +732.0     +21.7      +9.0
grade             func      +24.1      +211.5     +26.4      +8.2
grade             shift     +4,341.1   +4,527.2   +26.4      +8.2
grade             capture   +714.6     +1,498.5   +26.4      +4.3
compact           func      +29.7      +265.5     +27.2      +8.9
compact           shift     +4,335.2   +4,526.6   +27.2      +8.9
compact           capture   +341.3     +755.0     +27.2      +8.9
================  ========  =========  =========  =========  =========

The grade's setup is against its 909.1 ps period, and its capture setup
against scan_en's late edge of 7.5 ns, the others' against 8.5 ns. The
release and the grade, which take no capture repair, carry 3 and 5 capture
hold exceptions at synchronizer first stages, and their capture hold at FF
is the smallest margin of each.

Figures
=======

============================  ==========  ===============  ==========  ==========
Figure                        Release     Low-power build  Grade       Compact
============================  ==========  ===============  ==========  ==========
timed endpoints               63,089      63,451           63,431      63,423
exceptions                    43          42               43          42
placed cells                  59,643      60,603           59,772      60,021
cell area                     8,724.3     8,865.9          8,865.4     8,790.9
                              um2         um2              um2         um2
wire length                   350,637 um  348,277 um       358,913 um  339,057 um
clock-pin slew at TT          58.9 ps     36.8 ps          31.4 ps     32.4 ps
workload power at TT          65.61 mW    33.13 mW         34.31 mW    32.96 mW
static IR drop                1.37%       0.87%            0.98%       0.59%
mutants caught, all           28 of 30    27 of 30         27 of 30    27 of 30
mutants caught, control       16 of 20    16 of 20         16 of 20    16 of 20
estimator cycles per grid     256         256              256         256
============================  ==========  ===============  ==========  ==========

The workload power and the IR drop rest on the macro's typical view and
have no power model of the macro's own, so they are estimates. The
release's power, 65.6 mW, is that of a build without macro clock gating and
has no power goal.
