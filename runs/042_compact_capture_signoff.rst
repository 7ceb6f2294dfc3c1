.. ----------------------------------------------------------------------------
.. 042_compact_capture_signoff.rst : the compact derivative in three modes
.. ----------------------------------------------------------------------------

========================================================
Run 42: the compact derivative signed off in three modes
========================================================

Run 42 signs off run 41's layout of the compact derivative with
``signoff run signoff/rlm_top_compact.toml -j 8 --out build/signoff/compact
--record``, nine mode and corner pairs, and runs the project's checks on
the final layout (``make signoff-compact-check``, ``-clocks``, ``-cells``,
``-scan``, ``-exceptions``, ``-gate-drivers``, ``-xreset``, ``-capture`` and
``-m7-tracks``, and ``make compact-macro-gates GATE_STAGE=final``). The
command gave SIGNOFF PASS in 29.9 minutes, with 28 checks passed, and its
figures replaced the derivative's row of ``runs/signoff.csv``: the timed
endpoints grew from 35,568 to 62,003 with the capture mode, and the
exceptions from 40 to 42 with its two case analyses.

::

   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  crossings    13 of 13 items passed
   SIGNOFF PASS rlm_top_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack
=====

The table gives the sign-off's worst slack of each mode and corner in ps.

========  =========  =========  =========  =========  =========  =========
Mode      Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
========  =========  =========  =========  =========  =========  =========
func      +25.9      +191.5     +262.2     +24.1      +14.9      +8.9
shift     +4,329.3   +4,456.6   +4,526.0   +24.1      +14.9      +8.9
capture   +546.1     +720.6     +807.1     +24.1      +14.9      +8.9
========  =========  =========  =========  =========  =========  =========

The capture setup at SS is at scan_en's late edge of 8.5 ns, and the worst
hold is the same endpoint in every mode.

Figures against run 38
======================

==============================  ==================  ==================
Figure                          Run 38              Run 42
==============================  ==================  ==================
die area                        17,559.5 um2        17,559.5 um2
setup at SS (func)              +27.2 ps            +25.9 ps
hold, all modes                 +8.3 ps             +8.9 ps
capture setup, SS               -233.8 ps (run 40)  +546.1 ps
capture hold, FF                -7.0 ps (run 40)    +8.9 ps
placed cells                    59,683              59,628
cell area                       8,683.2 um2         8,691.1 um2
wire length                     341,988 um          341,534 um
hold buffers                    3.08%               2.89%
SLVT share                      8.91%               8.21%
workload power (TT)             33.179 mW           33.080 mW
static IR drop                  0.55%               0.51%
free M7 tracks                  916                 916
capture masks                   1,335 (shift)       0
==============================  ==================  ==================

Project checks
==============

Every check below passed on the final layout.

* Placement: utilization 59.0% at the floorplan with the spares, core and
  outline of the slot, pin edges and order, 53 spare modules with the
  farthest row point 14.7 um from one, eight chains of 1,060 or 1,061 flops.
  Its damaged cases failed as they must.
* Clock check at SS: insertion 283.4, 284.5, 273.5 and 264.4 ps and skew
  34.9, 31.1, 19.6 and 6.2 ps for core_clk, fe1_clk, fe2_clk and ring_clk;
  at TT the worst clock-gate pin slew is 54.7 ps and the worst macro clock
  pin 25.1 ps, against 60 ps.
* Macro gates at SS, TT and FF in func, shift and capture (flow's SPEF):
  macro-input hold at least +20.5 ps (FF), enable hold at least +87.3 ps,
  macro pin slew at most 35.8 ps.
* Cell check: hold cells 2.89% of cell area, SLVT 8.21% of cells.
* Scan shift through all eight chains, the four-state reset simulation and
  the macro gate drivers.
* Shift exception proof: it first failed, reporting 944 excepted pins
  without scan_en at their SE pin, because the repair had put clock
  inverters into the scan_en tree. After the proof followed a cell by its
  function it passed with 3,574 pins (record 41).
* Capture: no failing capture at SS, TT or FF, an empty mask list, and the
  exceptions check passed.
* Free M7 tracks: 916 of 2,619, against 873 required.

The power split against the low-power base needs release 1.1's sign-off
run for its damaged cases and is run by ``make signoff`` (record 43).

The fixed layouts in three modes
================================

The five fixed layouts were then signed off once each with their
generated exceptions, ``signoff run signoff/L.toml --record`` into their
``make signoff`` folders, two or three side by side (release 1.0 and the
ECO and the low-power base at six jobs). Each gave SIGNOFF PASS, and its row of
``runs/signoff.csv`` took the new figures: the timed endpoints grew by about
26,000, and the exceptions by the capture mode's two case analyses and one
hold exception where the level has one. Their capture steps
(``make signoff-capture`` and the others) passed, each committed exception
file equal to a new analysis.

===================  ========  ==========  ============  ===========
Level                Checks    Timed       Exceptions    Worst hold
                     passed    endpoints                 (capture FF)
===================  ========  ==========  ============  ===========
release 1.0          28        61,391      43            +0.35 ps
release 1.1          29        61,685      43            +0.66 ps
grade                28        62,059      43            +0.67 ps
low-power base       28        62,009      42            +1.70 ps
hold ECO             29        62,027      42            +1.54 ps
===================  ========  ==========  ============  ===========

Three runs side by side at eight jobs each ran out of memory: two were
killed by the system, and their leftover timing sessions had to be stopped
by hand. Each timing session holds about 2 GB, so ``make signoff`` now runs
its sign-off runs at six jobs.
