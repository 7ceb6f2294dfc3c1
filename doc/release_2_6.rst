.. ----------------------------------------------------------------------------
.. release_2_6.rst : release notes of the RLM block, release 2.6
.. ----------------------------------------------------------------------------

===========================
RLM block release 2.6 notes
===========================

Release 2.6 of the RLM block repairs two faults of the RTL that every build
shares and lays each of the four delivered builds out again from the
repaired RTL: ``rlm_top``, the low-power build ``rlm_top_lp``, the 1.1 GHz
grade ``rlm_top_fast`` and the compact derivative ``rlm_top_compact`` (RLM
block specification, section 22). ``rlm_top`` now carries release 1.1's T312
function and ``rlm_top_lp`` release 2.2's hold in layouts of their own, so
the ECOs of releases 1.1 and 2.2 are no longer built. Release 2.6 is commit
dd6f76d of this repository, whose layouts are those of commit b14aeb6.
``make signoff`` on a clean checkout of commit dd6f76d passed all 52 steps
in 87.8 minutes, with SIGNOFF PASS for all four configurations in three
modes (run 49), and CI passed all 22 steps on the same commit.

1. Changes at the block's boundary
==================================

The pins, outlines, M7 bands, supply pins, clocks and port budgets are those
of release 2.5. The top, the tester and software see the changes below
(RLM block integration notes, section 17).

===============================  ==================================================
Item                             Change
===============================  ==================================================
Resource settings                taken once per occasion, at its grant, so an
                                 occasion is measured with the old or the new
                                 settings of a rewritten ``Gn_RESk`` register
Ring reset during an access      a cut read has no effect, and a cut write acts,
                                 if at all, as it was written, at any front-end
                                 clock rate
Reset minima                     given in periods of the clocks that each reset
                                 depends on (RLM block interface, section 7.2),
                                 50 and 20 ns at the listed rates as before
``rlm_top``                      release 1.1's function (identifier 0x524C4D02)
                                 in a new layout, the ECO level no longer built
``rlm_top_lp``                   release 2.2's function in a new layout, the
                                 hold ECO level no longer built
Every build                      new GDS, netlist, SPEF, Liberty views and scan
                                 chains, with release 2.5's LEF outline and pins
Capture masks                    ``rlm_top`` 3 flops, the grade 5, the low-power
                                 build and the compact derivative none
Floor flag                       may be set or clear where the exact S^2 is
                                 zero (RLM block interface, section 4.2)
===============================  ==================================================

2. The repairs
==============

The estimator prepared each run of a grid from the resource settings that
the core registers held at that run's fetch. A write of a ``Gn_RESk``
register that the core bank performed between two runs of one resource
therefore split its measurement: with ID 20 rewritten to ID 923 during a
two-run CSI-RS occasion, the report read 0.34 dB, neither the 30.0 dB of
ID 20 nor the -12.1 dB of ID 923. The granted group's eight settings are
now registered at the grant, and every run of the grid is prepared from
them. The grid time is unchanged.

The ring node's mailbox words and the banks' answer registers were held
behind clock gates that their own domain's reset opened, so they loaded
during a reset while the other domain could still sample them. A ring reset
as a read left the node could make a front-end bank running below its
listed rate perform the read as a write of ``CLEAR`` or ``CTRL``. These
gates now open only when an access starts.

The testbench tests both (record 44). Each test failed on the RTL before
the repair, in every configuration's copy, and passes after it.

3. The four layouts
===================

Every build is laid out from synthesis with its own options (record 45).
Three faults of the new layouts were mended in the flow: a second slew pass
on the grade's scan_en tree after its buffers join their bounds, the
capture mode in the low-power build's repairs (it missed capture setup by
369.5 ps without them), and a clock ECO stage that gives a clock pin's
driver the SLVT cell of the same footprint where routing left the pin at
the typical corner's slew limit (the release, one leaf buffer). The grade
synthesizes at high effort to stay within the placement check's
utilization band, and it and the low-power build block M7 over the die
margins while they route, so that their abstracts equal the release's. The
sign-off figures are below (record 46).

============================  ==========  ==========  ===============  ==========
Figure                        Release     Grade       Low-power build  Compact
============================  ==========  ==========  ===============  ==========
setup at SS, func             +28.9 ps    +24.1 ps    +24.2 ps         +29.7 ps
hold at FF, func and shift    +7.7 ps     +8.2 ps     +9.0 ps          +8.9 ps
capture setup at SS           +36.6 ps    +714.6 ps   +403.0 ps        +341.3 ps
capture hold at FF            +1.9 ps     +4.3 ps     +9.0 ps          +8.9 ps
placed cells                  59,643      59,772      60,603           60,021
workload power at TT          65.61 mW    34.31 mW    33.13 mW         32.96 mW
static IR drop                1.37%       0.98%       0.87%            0.59%
capture masks                 3           5           0                0
============================  ==========  ==========  ===============  ==========

4. ECO material outside the build
=================================

The ECO rules of releases 1.1 and 2.2 moved to ``scripts/eco_layout.mk``
and ``scripts/lp_eco_layout.mk``, which the Makefile does not include.
They, ``flow/eco.tcl``, ``flow/eco_hold.tcl``, ``flow/eco_extract.tcl``,
``eco/hold_cut.sv`` and the configurations ``signoff/rlm_top_eco.toml``
and ``signoff/rlm_top_lp_eco.toml`` stay in the tree and run at commit
871c45c. The patches of ``eco/`` and ``lp/`` stay in the build, since every
build is made from them.

5. Changes in the flow and checks
=================================

* ``make signoff`` signs off four configurations in two chains, 52 steps,
  and CI runs 22 steps in four lanes (section 14 of the specification).
* The stage ``clock_eco`` runs between routing and the final stage of
  every layout.
* The grade's synthesis effort and layout options (``scan_en_slew=2``,
  ``m7_margins=1``), and the low-power build's option ``capture``.
* The capture checks treat the low-power build as a repaired layout with
  no exception file.
* The ring node's proof of mutant 106 runs ``dffunmap`` before its common
  start, since the mailbox words now hold their start value through a
  reset.
* The low-power copies of the sources are made again when a file of the
  copy below them changes, not only its patch log.
* The bench's test of a ring reset at a read's start holds the reset for
  its minimum at the running clock periods, 26.3 ns with fe1_clk at half
  its listed rate.

6. Open items
=============

The items below are new in this release.

* ``rlm_top`` ends global routing with 135 tracks of overflow (134 on M6),
  as release 1.0 did with 172, and detailed routing clears them.
* ATPG must mask 3 flops in ``rlm_top`` and 5 in the grade.
* The reset minima below the listed clock rates are derived in the
  specification, section 9.5, and not simulated. The bench applies the
  minimum lengths at the listed rates, and below them only the ring
  reset's with fe1_clk at half its rate in run ``reset_ring``. The reset
  proofs of section
  13 assume a front-end reset of 6 fe1_clk periods and one seen in the core
  for 16 core cycles, which the minima cover only while no front-end clock
  is slower than ring_clk and core_clk runs above about 320 MHz.
* The compact derivative's router runs one wire on M7 in the west die
  margin, where the abstract should leave M7 open. Its abstract keeps 915
  free M7 tracks over the die against the 873 it needs, and its layout
  stands. The low-power build and the grade block M7 over the margins
  while they route (``m7_margins``), and the release's router leaves them
  free.
* The capture hold margins of the builds without capture repair are small:
  +1.9 ps in ``rlm_top`` and +4.3 ps in the grade at FF.

The items of release 2.5 still hold, but for the hold ECO's script and the
masks of releases 1.0 and 1.1, which are no longer built.
