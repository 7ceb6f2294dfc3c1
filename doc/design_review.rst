.. ----------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and covering tests
.. ----------------------------------------------------------------------------

=======================
RLM block design review
=======================

1. Design review
================

The architecture was reviewed against the requirements before any design
work, by working concrete cases through it for three kinds of failure:
ordinary operation (O), limits, errors and mode changes (L), and the budgets
(B). A second review of the architecture then added five cases (R). The T312
change of release 1.1 was reviewed the same way, before its RTL, against the
change's requirements and the plan, and gave the cases T. The 1.1 GHz grade
was reviewed against the requirements and the plan's section on the grade
(S1 to S4), and the grade as built was reviewed again against the same
documents and its first figures (S5 to S8). The plan for signing the
grade off, with a bench that runs at any core period and the M7 share
counted over the die, was reviewed the same way (G1 to G8), and the changed
bench was reviewed again once it ran (G9 to G11). The plan of the
low-power build was reviewed against the requirements, the released RTL,
the clock tree script and the records (P1 to P4), and the change as built
was reviewed again against its patch, scripts and first layout (P5 to P7).
The plan for spare cells in the low-power base and the hold after radio
link failure as a metal-only change was reviewed against the requirements,
the released RTL, the ECO script, the libraries and the records (H1 to
H4). The plan for the grade's next base, release 2.2's function with gated
macro clocks at 1.1 GHz, was reviewed against the requirements, the
released records, the specification, the patches and the scripts (N1 to
N3). The plan for the compact derivative, release 2.2's function at
1.0 GHz in a slot 10% smaller, was reviewed against the requirements, the
specification, the flow scripts, the Makefile and the records (C1 to C6).
The plan for a timed capture mode in every build was reviewed against the
sign-off command's rules and the released records (K1 to K5).
Each
finding below gives the failing case, its severity, the fix now in the RLM
block specification and the bench run (``+test=NAME``) or flow check that
covers it. The figures of the failing cases are hand estimates made before any
run. No finding eased a requirement.

2. Findings
===========

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Indications were evaluated at every 10 ms frame. With a 20 ms RS
       period and N310 = 4, two bad occasions gave four OOS indications and
       started T310 after 40 ms instead of 80 ms, and far earlier with DRX.
     - high
     - Indication period per group in frames, one evaluation per period.
     - review
   * - O2
     - The real part of the correlation rotates with a timing offset (0.5 us
       on FR2 turns -4 dB into -16 dB) and goes negative at low SINR, where
       it read as a high SINR and gave in-sync.
     - high
     - Real and imaginary sums, magnitude, floor before the logarithm, zero
       power out of sync.
     - traffic, review
   * - O3
     - The Gold generator started from c_init alone, so a CSI-RS resource
       above CRB 0 was de-scrambled wrongly and SSB resources were not
       served. Six SSB resources need 18 runs, more than 16 descriptors.
     - medium
     - Sequence type, ID, SSB index and m0 per resource, PBCH DMRS running
       across symbols, 24 descriptors.
     - traffic
   * - O4
     - A port workload cannot measure the estimator time per grid, because
       the groups' occasions drift apart and the ports deliver under two
       pilots per core cycle.
     - low
     - The workload aligns both groups' last beats and takes the spacing of
       their reports. The port-limited rate is stated.
     - workload
   * - O5
     - Noise as total minus signal counted n pilots against n - r pairs,
       which capped the SINR near 18.5 dB for 72 pilots.
     - low
     - Separate pilot and pair counts, each power normalized by its own
       count, and the unbiased estimate of R1.
     - review
   * - L1
     - A front-end reset during a handover let the ingest write a buffer
       that the core still read, a core reset just after the acknowledge let
       the core read a buffer being rewritten, and ring reads cut by a reset
       returned zero without error.
     - high
     - Reset levels cross both ways, ready stays low until the core is idle,
       requests count only after both resets, the group's occasion is
       discarded, cut ring accesses give ERROR, minimum reset lengths of
       50 ns (20 ns for the ring).
     - reset_core, reset_fe, reset_ring, reset_min, ring
   * - L2
     - A zero or negative signal reached the logarithm and read as in-sync,
       and all-zero pilots gave 0/0.
     - high
     - Floor clamp and the zero-power rule, as O2.
     - review, noise
   * - L3
     - A reset of either side could turn the frame toggle into a false
       frame boundary and an extra indication.
     - medium
     - The reference reloads without a strobe during and just after either
       reset, and no indication comes before a new decision.
     - reset_core, reset_fe
   * - L4
     - Registers behind clock gates never saw the synchronous reset, because
       their enables were low in reset.
     - medium
     - The clock gate wrapper ORs the domain reset into the enable.
     - reset_core, reset_random, four-state reset simulation
   * - L5
     - Symbol tags going back were accepted, a 17th run overwrote descriptor
       0, and an error on the ``last`` beat also dropped the next good
       occasion.
     - medium
     - Slot or symbol going back and a 25th run are errors, the run index
       saturates, the drop ends at the next ``last`` including the erroring
       beat.
     - errors
   * - B1
     - The first outline (95 x 152 um) started near 41% utilization, and a
       52% outline from the architecture's area (84 x 135 um) was shorter than a
       column of four macros with a channel (148 um).
     - high
     - Core sized from the netlist, macros as two columns of two (67.2 um)
       per group, outline wider than tall.
     - placement check script
   * - B2
     - Clocking the macros 30 to 60 ps early could not meet fast-corner hold
       at their inputs within the 80 ps window. At 30 ps, hold failed by
       about 34 ps on all 576 write inputs.
     - high
     - No offset. Macro clock pins count in the window and share a leaf
       buffer with the registers that drive them.
     - sign-off timing check at FF (hold +9.1 ps) and the clock and cell
       checks (``check-clocks``, ``check-cells``), all passed in run 6
   * - B3
     - M7 bands written as full routing blockages covered every macro pin
       and the channel logic.
     - medium
     - The bands block M7 only, and M1 to M6 route freely inside them.
     - placement check script, sign-off routing check
   * - B4
     - In shift mode every functional crossing is a hold path between trees
       on one clock, and the scan flop keeps a D hold arc that case analysis
       does not remove. At 160 ps between trees each crossing endpoint
       needed about six hold buffers, over the 8% budget.
     - medium
     - Shift-mode exceptions remove hold on the listed crossing registers
       only, because scan_en at 1 captures no functional D input. Lockup
       latches stay on the chains.
     - shift exception proof (``scripts/check_shift_exceptions.tcl``, in CI),
       shift-mode hold at FF (+9.3 ps) and ``check-cells`` (hold cells 2.69%
       of cell area), both passed in run 6
   * - R1
     - On a dead link the noise correlation of a 48-pilot CSI-RS resource
       still sums to about 0.13 N per pair, so noise read as 0.87 N and
       SINR as about -9 dB, above Qout. T310 never started. A model built
       from the same formula agreed with the RTL.
     - high
     - Unbiased estimate S^2 = max(0, (m Q - T^2)/(m - 1)), which gives 0
       for noise alone and T^2 for a clean signal. Out of sync on a dead
       link needs filter k >= 2 or N310 above 1.
     - noise, review
   * - R2
     - With resources of different periods, an occasion holding only the
       weak resource decided out of sync although the strong one was good.
       The architecture stated neither the choice nor how resources combine.
     - medium
     - The latest filtered result of every enabled resource is kept. Out of
       sync needs all below Qout, in sync any above Qin.
     - traffic, review
   * - R3
     - After a front-end reset alone, the sender's held beat of a cut
       256-beat run was stored as beat 0 of a new occasion. The run was
       de-scrambled from m0 instead of m0 + 200 and read as noise, which
       could give a false out of sync.
     - high
     - After its reset the ingest unit discards beats up to and including
       the first ``last``.
     - reset_fe
   * - R4
     - Nothing said what happens while an indication stream is stalled.
       A lossless stream stalls the shared mapper and breaks the 19-cycle
       bound, and a lossy one can lose a T310 expiry behind reports.
     - medium
     - Mapping never stalls. Reports go to their own queue and are dropped
       and counted when it is full. Events have a separate queue of depth 8
       with priority and a sticky overflow flag.
     - stall
   * - R5
     - Cycle 8 held magnitude, squaring, root and count normalization of
       48-bit sums, about six cycles of work, which moved the decision to
       cycle 22. A cheap magnitude is 4% off and makes noise negative at
       15 dB.
     - high
     - Integer terms of a common 26-bit window, then dB tables, with no
       root or division. The result reaches the mapper in cycle 6 and the
       decision is registered in cycle 17, two cycles inside the bound.
     - pipeline table (RLM block specification, section 6), decision-bound
       assertion in every run, setup slack at placement (run 2)
   * - T1
     - T312 stepped like T310 expires at the S-th strobe after its start. A
       request lands between strobes, so a setting of 5 requested 1 us
       before a strobe expired after 40 ms, and an N311-th in-sync
       indication at 45 ms came too late to stop it.
     - high
     - T312 loads S and expires at the (S + 1)-th counted strobe after the
       request, so more than S and at most S + 1 frames after it. A strobe
       in the request's cycle does not step the new timer.
     - noise (settings 0, 1 and 5, each requested one cycle before and one
       cycle after a strobe)
   * - T2
     - An ECO removes the cells of the replaced cones and adds flops to the
       clock trees, which the frozen check counts as removed start cells
       and as tree changes. A new register for the T312 settings would also
       bring a new clock gate into the frozen tree.
     - high
     - The T312 settings use the free bits of ``Gn_T310`` behind its
       existing gate, so no gate is added. The removed cells and the new
       flops are listed by name under the frozen check's exceptions, each
       with its reason.
     - ECO sign-off, frozen check (run 10)
   * - T3
     - The identifier is read in two places, the core bank's ``ID`` and the
       ring node's register 0, which answers while the core is in reset. A
       new value in one of them alone shows software two revisions of one
       netlist.
     - medium
     - Both read one constant, now 0x524C4D02. The node's reply register
       is among the ECO's changed registers.
     - ring (both reads, the node's during a core reset)
   * - T4
     - The event queue's depth argument counted five events per frame. A
       hold of the stream across two strobes meets nine (T310 1, T312 0 and
       N310 1 give four at each strobe and a T312 start between them), and
       with a report in the stream register the ninth is dropped.
     - high
     - The argument is redone for the new worst case and the promise
       narrowed: a ready stream never drops, and a hold across one strobe
       loses nothing. The queue is not deepened in the ECO. A longer hold
       sets the overflow flag, which software must read.
     - noise (four events in one cycle, and the nine-event hold on both
       groups, with the second strobe's T310 start dropped and the flag
       set)
   * - T5
     - Two rules were given for a request in a strobe's cycle. With T310
       expiring and restarting on that strobe (N310 = 1) one accepted the
       request and issued five events in one cycle, the other ignored it.
     - medium
     - One rule: T310 running and T312 not running at the start of the
       cycle, and no T310 stop or expiry in it. At most four events a
       cycle.
     - noise (request in a strobe's cycle)
   * - T6
     - The frame field of a T312 start word was unclear when a strobe falls
       in the request's cycle or the next.
     - medium
     - The field includes any strobe of the request's cycle.
     - noise
   * - T7
     - TS 38.331 also stops T312 at a handover and at re-establishment. The
       block has no software stop, so a T312 running across a handover
       would later declare a radio link failure.
     - medium
     - None. T310 has had the same rule since release 1.0, and the change
       asks only for the stops by T310. Software must not request T312
       across a handover, or must reset the core.
     - none
   * - S1
     - The port budgets stay in ns, so the core side of every port path
       loses the full 88 ps. ``ind2_ready`` to the indication stream
       registers ended at +27.6 ps with 520 ps in run 3 and would fail by
       about 60 ps with 431.8 ps. None of the plan's means reached it, and
       the RTL clause named only the decision path.
     - medium
     - Port paths are a class read at the first placement. An RTL change
       may also fix a stream input, by a registered select over two output
       words, keeping every transfer rule. Repair after the trees closed it
       without that change.
     - path classes of run 12 (+47.7 ps placed), sign-off of run 15
       (+24.2 ps, the worst path of the grade)
   * - S2
     - The outline is fixed. At the placement check's 54% the cells may
       reach 7,632 um2, 348 um2 more than release 1.0. One register stage
       after the lane products (1,152 bits, 336 um2) uses almost all of it,
       and two stages at the accumulator width exceed it.
     - medium
     - The cell area is checked right after the first synthesis at the new
       period, and a new stage goes at the narrowest cut.
     - run 12 (7,488.6 um2, 53.2%, 143.9 um2 left)
   * - S3
     - The plan put the overflow over the inner macro columns down to the
       M7 bands. 168 of the 172 tracks are horizontal on M6, the only
       horizontal signal layer over a macro, so moving a block from under
       its band adds no track.
     - low
     - The cause is the east-west traffic over the inner columns. The
       grade parts the macro rows by a passage of 10.8 um and holds the
       macros' tie cells at their pins.
     - runs 12 to 14 (166, 15 and 0 tracks, with congestion maps)
   * - S4
     - The locked model fixes the identifier at release 1.1's value, so a
       grade with a timing patch reads exactly like release 1.1.
     - rejected
     - The grade's registers and ports behave as in release 1.1 and
       indications are frame-aligned. The grade keeps the identifier, and
       the part number tells the grades apart. The grade has no timing
       patch.
     - bench on the grade's RTL (ring run, both reads of the identifier)
   * - S5
     - The synthesized area of the first netlist was first taken with the
       macros at their layout area. The report counts them at their
       Liberty area, 5.7 um2 less each, so that reckoning put the cells at
       7,443 um2 and left 46 um2 more than there is. A patch of 146 um2
       would have passed it and failed the placement check at 54.01%.
     - low
     - Cell area is taken as the report's total less the macros' Liberty
       area, and checked against the floorplan's starting utilization.
     - run 12 (7,488.6 um2 against 53.2%)
   * - S6
     - ``TIMEBASE`` and ``Gn_BUDGET`` count core cycles, and the grade keeps
       the identifier. A driver that writes budgets of 300 and 90 cycles
       for 0.30 and 0.09 us orders two pending groups the other way round
       in the grade. Budgets 500 us and 10 us apart, which order correctly
       at 1.0 GHz, wrap the signed 20-bit compare at 1.1 GHz.
     - low
     - None in the RTL. The specification (section 16.2) and the
       integration notes state 1,100 cycles per us and the largest budget
       difference, 476.6 us, and that software takes the rate from the
       part number.
     - none (a software rule)
   * - S7
     - The plan said that software cannot see a decision that moves by a
       few cycles. A decision that falls within 26 ns before an indication
       period boundary in the grade, and after it in release 1.1, is
       evaluated one period (10 ms or more) earlier.
     - low
     - The statement is corrected in section 16.2 and the integration
       notes. Both orders meet the specification.
     - none (both orders are specified)
   * - S8
     - The bands hold 898 M7 tracks, a third of the 2,694 over the core
       but 23 short of a third of the 2,762 over the die, since the
       abstract blocks M7 over the die margins too.
     - low
     - Each release's abstract leaves M7 open over the west and east die
       margins, where no layout has an M7 shape, which gives 965 free
       tracks over the die (section 10.5). The grade's LEF still equals
       release 1.0's.
     - ``make m7-tracks`` (921 required), LEF comparison, record 19
   * - G1
     - The bench released with 1.1 was locked for the grade without a run
       at the grade's period. It keeps whole picoseconds and its noise run
       takes ring_clk and core_clk as locked, so it passes only at 1.0 and
       0.5 ns, and fails 164 checks at 0.909091 ns on RTL that passes at
       1.0 GHz.
     - high
     - The bench is changed at its causes alone: clocks placed from their
       first edge, the T312 aim taken from bench-seen edges, no stall draw
       at a threshold, assertions from the first reset. The model and its
       T312 patch stay as they were.
     - ``make bench-sweep`` (the old bench fails 52 of 204 runs, the new
       one none), sign-off bench of the grade (records 17 and 20)
   * - G2
     - Design review S8 counted the M7 share over the core. The top's
       buses cross the die, over which the bands fall 23 tracks short.
     - medium
     - Each abstract leaves M7 open over the die margins wherever the
       layout has no M7 shape there.
     - ``make m7-tracks`` (965 free tracks in each release, record 19)
   * - G3
     - The grade's first build was named release 2.0 while its sign-off
       was open.
     - low
     - Release 2.0 is the first commit whose clean-checkout ``make
       signoff`` passes all three configurations. Commit 9dd7f57 is the
       grade's first build.
     - run 21
   * - G4
     - A noise run that takes the order of a request and a strobe from the
       block's own T312 start word feeds the design's order to the model,
       so a swapped same-cycle order passes.
     - high
     - The order comes from the ring and core edges that the bench sees.
       The run counts requests one cycle before, at and one cycle after a
       strobe for each group and case, and fails on a zero count.
     - ``make bench-order-damage`` (the noise run fails on a swapped
       order), noise run counts (record 17)
   * - G5
     - Widening the bands to 921 tracks fails the band width check, moves
       both macro blocks and their inner M7 straps by 0.74 um, and puts
       ``ind1_data[6]`` and ``ring_in_data[5]`` under a band.
     - high
     - The bands are not widened. Only the die margins are opened, in the
       abstracts.
     - placement check (bands unchanged), ``make m7-tracks``
   * - G6
     - Releases 1.0 and 1.1 would miss a share counted over the die with
       nothing scheduled to fix them.
     - high
     - The margins are opened as a change of views, so all three releases
       meet the count. No layout has M7 in a margin, so no release lists a
       shortfall and the grade needs no M7 blockage over the margins.
     - ``make m7-tracks`` on all three releases (record 19)
   * - G7
     - A sweep at 0.5, 0.625, 0.8, 0.909091 and 1.0 ns keeps ring_clk at a
       whole number of core cycles, so ring edges sit on one or two core
       phases, and a bench that assumes locked clocks passes it.
     - medium
     - The sweep adds 0.93 and 0.97 ns and ring_clk at 10.01 ns, and the
       noise run aims only from ring edges more than 50 ps from a core
       edge.
     - ``make bench-sweep`` (record 18)
   * - G8
     - The sign-off bench holds at most twelve runs, all in use, a
       reset-seen flag in the RTL would itself power up at random, and an
       RTL edit renames the synthesized cells that release 1.1's
       frozen-layout check names.
     - medium
     - Seeds and periods run in ``make bench-sweep``, which ``make
       signoff`` and CI call. The bench switches assertions off until the
       first core reset is released. The RTL is not changed.
     - random-start runs over 16 seeds, all zeros and all ones (record 18)
   * - G9
     - A review of the changed bench found that its latency references came
       from the block's own first words and were never compared with the
       design. A register added on the T312 request path, or a third stage
       on the strobe path, passed all twelve runs at 0.909091 ns.
     - high
     - The noise run fails unless the T312 start word follows the core
       edge that takes the request by seven core cycles and a strobe's
       first event word by eight. That also catches a wrong count of ring
       edges to the request's raise at every period.
     - noise run (a late request fails at 1.0 and 0.909091 ns, record 17)
   * - G10
     - The same review found that at 0.909091 ns the ring edges drift 1 fs
       a ring cycle against the core edges, about 12 ps over a run, so a
       start moved just outside the 50 ps margin drifted back inside it.
       About 2% of seeds failed the noise run (615 and 1822 found no ring
       edge to aim from), and the netlist runs reseed at random.
     - high
     - The ring start is moved until its first 16 edges lie 100 ps or more
       from a core edge. The sweep runs four such seeds at 0.909091 ns.
     - ``make bench-sweep`` (seeds 57, 615, 734 and 1822, record 18)
   * - G11
     - The count of reports at a threshold fell to zero for some seeds,
       so a named run with reports did not always reach the band.
     - medium
     - The noise run draws one reported occasion for each group until a
       resource falls in the band, and fails if a group ends without one.
     - noise run, summary lines (record 17)
   * - P1
     - A macro clock pin loads 25 fF. Driven by the wrapper's ICGx1 it
       would see about 200 ps of slew at TT (60 ps limit) and 150 ps of
       delay at SS, fe1_clk would reach about 394 ps of insertion, and hold
       at the worst write pin about -26 ps at FF. The gate's delay scales
       differently across corners from the macro's flat 50 ps hold.
     - high
     - The wrapper's parameter ``DRIVE`` picks ICGx8DC for the macro gates.
       Hold at every macro pin is read at SS, TT and FF in both modes.
     - first trees: macro-pin slew at most 37.1 ps, insertion at most
       331.3 ps, macro-pin hold at least 15.4 ps (record 24); sign-off
       (record 25)
   * - P2
     - The clock tree step found a macro's launching leaf from the pin's
       old driver. With a gate in front it would stop, or hang the pin on
       an ungated leaf, so the gate drives nothing and power returns to
       65.7 mW.
     - medium
     - The step gives each gate the place of its launching leaf's buffer,
       below a buffer of the gates' own at the feed driver's level (hung
       on the feed itself, the gates saw 84 ps of slew at TT, record 24),
       and acts only where a gate drives a macro clock pin.
     - ``make lp-gate-drivers`` on the final netlist (fails on release
       1.1's), equivalence, releases rebuilt with the same DEFs (record 26)
   * - P3
     - An RTL edit, even a parameter off by default, moves the names that
       synthesis gives, and with them release 1.0's DEF and the ECO's
       exception list.
     - medium
     - The gating is a patch of its own in ``lp/``, applied to a copy after
       the T312 patch. No frozen file changes.
     - releases rebuilt with the DEFs of runs 7, 10 and 15 (record 26)
   * - P4
     - A fourth level in CI would add about 5 minutes to 21.
     - low
     - The low-power build's CI steps run beside the others.
     - CI time on a clean clone (record 26)
   * - P5
     - OpenROAD's timer, with the kit's Liberty, passes no edge through a
       clock gate whose SE is held at 1. In shift every gated sink, the
       sixteen macro pins among them, would drop out of its checks without
       a warning. The first macro gate report left ``scan_en`` free for that
       reason.
     - medium
     - The macro gate report is made with the layout tool's timer, which
       passes the edge, under the shift constraints as they stand, and
       fails on a macro pin that no edge reaches. The sign-off command
       times the gated sinks in shift.
     - ``make lp-macro-gates`` (record 24), sign-off (record 25)
   * - P6
     - The workload reads a macro in about 5% of core cycles and writes in
       7 to 10% of front-end cycles. With both streams and the estimator
       busy in every cycle the gated macro clock pins draw up to 8.7 mW, so
       a heavier workload reads higher than the sign-off figure.
     - medium
     - The specification gives that bound with the measured figure, about
       39.5 mW at full load against the goal of 45 mW, both estimates.
     - ``make power-split`` (records 22 and 25)
   * - P7
     - ``scan_en`` is held in both modes' constraints, so its change before
       a capture edge is never timed, for the sixteen macro gates as for
       the 151 register gates. A stuck-at fault on a macro gate's enable
       cannot be seen by scan, since the macro ignores an edge without its
       enable.
     - low
     - Listed. The gate's latch keeps the gated clock free of glitches, and
       no capture mode is specified.
     - not covered
   * - H1
     - Release 1.1's ECO copied the fan-in cone of every register whose cone
       changed. The mask adds the hold and enable to 54 registers of each
       group after the IS and OOS decisions, 108 in all, plus four read
       bits; at 4.6 cells a cone that is about 500 cells, nearly every
       spare, most far from the south band.
     - high
     - The change is made at named cut points only: the valid into each
       group's evaluation, the read word's bits 0, 3 and 25, the node reply's
       bit 0, read nets for the expiry, the CLEAR write and the T310 gate's
       enable. The base keeps those nets by name (``lp/cut_points.patch``).
       Sign-off's equivalence proves the result against the resynthesized
       patched RTL.
     - ``make lp-eco``: 49 spares used, no cell added, removed or moved
       (record 29)
   * - H2
     - A driver of release 2.1 rewrites ``Gn_T310`` with bit 25 at 0, so
       after a reconfiguration a hold would stay set with its enable at 0
       and mask the next OOS, unlike release 2.1. A proof from reset never
       sees a set hold.
     - medium
     - A hold is cleared in any cycle in which its enable is 0, and the
       proof of equality with release 2.1 starts from any hold value.
     - ``+test=hold_expiry`` (enable cleared while held), ``make
       hold-proof`` (refuted on a hold kept without its enable)
   * - H3
     - The plan's module named a 2-input multiplexer, which the kit's
       libraries in use lack. The change needs about 52 cells, at least
       eight modules of the south row at a 20 um pitch, so several gates
       would sit 20 to 40 um from their pins. The mix is frozen with the
       base layers.
     - medium
     - Each module holds two AOI22 in place of the multiplexer, and the
       pitch is halved over the south band of the core bank, ring node and
       indication units. The specification derives the mix and density.
     - specification section 18.5; the ECO's distance from each used spare
       to its pins (record 29)
   * - H4
     - With four flops the release comes from the write decode, a cycle
       earlier than a CLEAR takes effect. A release performed in one cycle
       and an expiry in the next would then meet in one cycle, with the
       hold already 0 and set again.
     - low
     - Each release goes through a registered pulse like the other CLEAR
       bits, six flops in all; an expiry wins over a release of the same
       cycle.
     - ``+test=hold_release`` (release at an expiry, release at a
       boundary)
   * - N1
     - The placement check passes at most 54%. Release 2.0's netlist holds
       7,488.6 um2 (53.2%), which leaves 143.9 um2. The spares take
       94.8 um2 (up to about 111 um2 on other grids), the gating patch grew
       synthesis by 47.5 um2 in run 23 though its sixteen gates are
       11.2 um2, and the hold takes about 4.5 um2. The sum, 7,635.4 um2 or
       54.02%, fails the placement check in CI and in ``make signoff``.
       Spares enter after global placement, so their share cannot be read
       after synthesis.
     - medium
     - The budget is stated in um2, at most about 7,520 um2 of synthesized
       cells before spares (53.4%). Area is recovered in the grade's first
       synthesis, where needed, by SLVT in place of upsizing and by
       downsizing on paths with slack, never by fewer spares. The
       utilization with spares is read at the first placement
       (specification, section 19.2).
     - run 31 (7,459.1 um2 synthesized with no recovery, 53.6% with
       97.7 um2 of spares at the first placement)
   * - N2
     - A goal of 50 mW, scaled by the clock ratio, no longer checks the
       gating. Only core-clocked cells scale with the clock, so the grade
       is expected near 33.8 mW. A fault that ties the write gates' enable
       to 1 opens all eight write gates and adds about 12.1 mW. The
       resulting 45.9 mW passes 50 mW and fails the low-power build's
       45 mW.
     - low
     - The grade's locked limits take the 45 mW goal (specification,
       section 19.5).
     - run 33 (sign-off power 33.9 mW against 45 mW), the power split
       (``make signoff-fast-power-split``)
   * - N3
     - The plan named the grade's source as the T312, gating and hold
       patches in that order. The hold's release pulse uses
       ``clear_write``, which only ``lp/cut_points.patch`` declares, so a
       copy made in the stated order fails to elaborate.
     - low
     - The grade's source is the patched copy that ``rlm_top_lp-eco`` is
       proved against, made by the same rule, with the T312 patches, the
       cut points, the gating patch and then the hold patches
       (specification, section 19.1).
     - run 33 (sign-off's equivalence and bench on the grade against that
       copy)
   * - C1
     - The flow places at a density of 0.65, but the derivative's rows
       start near 64%. The placer cannot reach a target below its start,
       so a lower density cannot be a remedy for congestion.
     - high
     - The derivative has its own density option, 0.72, checked against
       the start density in the placer's log at the first placement. The
       remedies are routability-driven placement and cell padding within
       the room that the density leaves (specification, sections 20.4 and
       20.8).
     - run 35 (minimum feasible density 0.660 against the target of 0.72)
   * - C2
     - The specification's outline is 1.6:1 at 52% starting utilization.
       At 52% the derivative's netlist needs about 19,640 um2 of die, over
       the goal of 17,560 um2.
     - high
     - Not a fault, since the slot is the derivative's own requirement,
       but taken in part. The derivative's starting utilization, 59.0% with
       the spares, is stated in its specification before the first
       placement, and the placement check holds it to 59.0 +- 1 points,
       so a netlist that grows or shrinks fails (specification, section
       20.2).
     - placement check (``make compact-check``)
   * - C3
     - The stated outline of 167.6 x 104.8 um gives 17,564.5 um2 and the
       stated core 17,570 um2, both over the goal of 17,560 um2.
     - medium
     - The slot is fixed on the site and row grid, a core of 163.296 x
       100.44 um (3,024 sites by 372 rows) and a die of 167.616 x
       104.76 um (17,559.5 um2) (specification, section 20.2).
     - sign-off's die area goal (run 38,
       17,559.5 um2), the placement check's items
       ``core`` and ``outline``
   * - C4
     - The plan's area used the low-power base's netlist and the macros'
       Liberty area (2,201.5 um2). The floorplan counts their LEF area
       (2,247.2 um2), and the patched copy's netlist has 51,161 cells,
       522 more.
     - medium
     - The starting area is read from the patched copy's netlist at
       1.0 GHz with the LEF areas (specification, section 20.3).
     - run 35 (9,602.9 um2, 58.5% before the spares and 59.0% with them)
   * - C5
     - Four chains side by side at eight threads each ask 32 threads of
       15 cores, and the chains share the patched copies, which each copy
       rule deletes and makes again.
     - medium
     - ``make signoff`` makes the three copies first and then runs two
       chains of builds that share no files, at most about sixteen
       threads. The derivative's CI steps run in the grade's lane
       (specification, section 14).
     - run 39 (117.9 minutes, the chains 108.2 and 112.2 minutes side by
       side, six DEFs equal to their runs), CI's time on a clean clone
       (19.0 minutes, run 39)
   * - C6
     - A larger fence raised the overflow from 260 to 349 tracks (run 7,
       trial c), and hold buffers outside the fence raised it to 260
       against 183 (run 7, trial b).
     - medium
     - Neither is used. The macro-input hold buffers stay inside the
       fence, and the first global route is set against run 27's
       (specification, section 20.8).
     - run 36 (8,216 tracks after the first pass against run 27's 9,072,
       and one track at the end)
   * - K1
     - No hold repair was ever made on the captures behind the shift
       exceptions. The trees are matched on mean latency, so a path from
       one tree's earliest register to another's latest can see 121 ps at
       SS, and every layout would fail capture hold. Repairing release 1.0
       changes the frozen base under the T312 ECO.
     - high
     - Capture is timed in all six configurations. The five fixed bases
       keep their DEFs and flow, and their capture constraints add hold
       exceptions at exactly the captures that fail there, generated from
       the first analysis by ``scripts/gen_capture_exceptions.py``, with
       their flops on the mask list. Only the compact derivative is
       repaired and laid out again (specification, section 21.4).
     - run 40 (first analysis: 8, 8, 3, 0, 0 and 3 failing first stages,
       no other class), ``make capture-exceptions-check-L`` and
       ``make capture-masks-L`` in ``make signoff``
   * - K2
     - Repairing the low-power base adds cells under the metal-only ECO,
       and its spares could not cover about 200 failing sites. The grade's
       base has the same problem.
     - high
     - As K1. The hold ECO's layout repairs capture hold only on its
       change's own nets with spare delay cells, or masks the flop.
     - run 40 (no capture fails on the low-power base or the hold ECO, so
       no spare is used), the hold ECO's sign-off in three modes (run 43)
   * - K3
     - Functional inputs bounded as in shift would be taken as
       asynchronous by the crossing check in a mode where scan_en is
       free, and the removed hold would hide a race when the tester
       changes them after the capture edge.
     - medium
     - In capture every functional input, the resets among them, and
       every output is timed against scan_clk with the tester's times of
       specification section 21.3 and keeps its hold check. The crossing
       entries that describe func name it. A locked capture port row was
       not taken, because the locked port rows name func.
     - sign-off's crossings check in run 40 (13 of 13 in three modes), the
       sign-off runs in capture (run 43)
   * - K4
     - The tester's scan_en window, restated against the mean arrival,
       leaves about -0.27 ns of setup at the latest SE or TE pin at SS,
       and no flow step times the scan_en tree.
     - medium
     - scan_en's budget counts from the mean arrival, late edge 8.5 ns and
       early edge 0.3 ns (specification, section 21.2), and the
       integration notes give the port window for each corner. The
       compact build takes the capture scenes in its setup repair after
       the clock tree. The grade's fixed tree needs a late edge of 7.5 ns.
     - setup and hold at every SE and TE pin in the capture sign-off
       (run 40: the grade -736 ps at 8.5 ns, the compact derivative
       -233.8 ps before its repair; run 42)
   * - K5
     - The early sign-off reads nine mode and corner pairs instead of six,
       and the grade's lane already carries two early runs.
     - low
     - CI's lanes are balanced again from measured times to stay near 20
       minutes.
     - CI's time on a clean clone (run 43)
