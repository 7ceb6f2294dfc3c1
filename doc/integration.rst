.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing the RLM block in a chip
.. ----------------------------------------------------------------------------

===========================
RLM block integration notes
===========================

1. Design
=========

The RLM block is delivered as a hard macro in ASAP7, ``rlm_top``. The same
block is also delivered as the 1.1 GHz grade, the low-power build and the
compact derivative, each a layout of its own (section 17). ``rlm_top`` holds
eight ``fakeregfile_128x64`` macros and 59,643 standard cells (record 45),
and it runs on four functional clocks and one scan clock. The outline is a
1.6:1 rectangle, wider than tall, fixed at 176.742 x 110.43 um, and only
the compact derivative has a smaller one (section 15). Its ports, registers
and protocols are specified in the RLM block interface, and its design in
the RLM block specification.

2. Clocks
=========

The top must provide the clocks listed below. The clocks are mutually
asynchronous, and the block needs no phase relation between them.

=========  ==========  ==================================  ==================
Clock      Frequency   Source                              Pin edge
=========  ==========  ==================================  ==================
core_clk   1.0 GHz     baseband PLL                        south
fe1_clk    491.52 MHz  FR1 front end, with its pilots      west
fe2_clk    737.28 MHz  FR2 front end, with its pilots      east
ring_clk   100 MHz     register ring                       south
scan_clk   100 MHz     tester, shift and capture           south
=========  ==========  ==================================  ==================

The frequencies are the highest at which the block is timed. Each functional
clock enters a clock mux at its root that selects scan_clk in test mode, and
its tree inside the block has at most 350 ps insertion delay and 80 ps skew.
The pilot ports are timed against fe1_clk and fe2_clk as they arrive at the
block, so each front end must send its clock with its data. Every clock must
run while its domain's reset is asserted, because the registers reset
synchronously.

3. Resets
=========

Each domain has its own active-low asynchronous reset port: ``core_rst_n``,
``fe1_rst_n``, ``fe2_rst_n`` and ``ring_rst_n``. The block synchronizes each
one in its own domain, so the top needs no reset synchronizer. Each reset can
be asserted alone or with others, at any time, and released in any order. It
must be held low, with every clock running, for at least the minimum length
that the RLM block interface, section 7.2, gives in periods of the clocks it
depends on.

A reset of the core domain returns every core setting to its reset value, so
software must write the core bank again afterwards. Both groups are then
disabled until ``CTRL`` is written. A front-end reset likewise disables its
group until that bank's ``CTRL.enable`` is set. A ring reset keeps every
setting.

4. Scan and modes
=================

The scan ports are listed below.

==========  ====  =====  ====================================================
Port        Dir   Width  Use
==========  ====  =====  ====================================================
scan_clk    in    1      shift clock, reaches all four functional trees
test_mode   in    1      static, 1 selects scan_clk at the four clock muxes
scan_en     in    1      shift enable and test enable of every clock gate
scan_in     in    8      chain inputs
scan_out    out   8      chain outputs
==========  ====  =====  ====================================================

The block is timed in three modes. In func mode test_mode and scan_en are
0. In shift mode both are 1 and scan_clk drives every flop at up to 100 MHz.
From release 2.5 a capture cycle (test_mode 1, scan_en 0) is timed too, as
the mode ``capture``: scan_clk clocks all four trees, every flop captures its
D input, and scan_en and every functional port are timed against scan_clk.
ATPG uses the capture mode's timing (section 4.2).

The eight chains are stitched by location after placement, balanced to
within one flop, and ordered by clock domain with a lockup latch at each
change of domain. ASAP7's scan flop has only an inverted output, so data
inverts at each flop along a chain. The chain list written by the layout flow
gives the flops of each chain in order and is handed over with the netlist.

4.1 scan_en timing
------------------

scan_en reaches the SE pin of every scan flop and the test enable of every
clock gate, 8,534 loads behind a tree of 484 buffers and inverters in
release 1.0's layout (run 7). In the capture mode it is a timed input,
budgeted from the mean arrival of scan_clk at the registers (RLM block
specification, section 21.2): it must not change earlier than 0.3 ns and
must settle no later than 8.5 ns after the mean arrival of a capture edge.
The grade takes no capture repair and keeps 7.5 ns as its late edge. Added
to the mean arrival at each corner, the budget gives the tester's window at
the port, measured from the scan_clk edge at the block's port, as below.
The mean arrivals of release 2.6 are those of the four levels' sign-off
(record 46).

===================  ======  =============  ===========  ============
Build                Corner  Mean arrival   Earliest     Latest
                                            change       settling
===================  ======  =============  ===========  ============
``rlm_top``          SS      286.1 ps       0.59 ns      8.79 ns
                     TT      206.4 ps       0.51 ns      8.71 ns
                     FF      161.8 ps       0.46 ns      8.66 ns
1.1 GHz grade        SS      284.2 ps       0.58 ns      7.78 ns
                     TT      204.6 ps       0.50 ns      7.70 ns
                     FF      160.3 ps       0.46 ns      7.66 ns
low-power build      SS      284.0 ps       0.58 ns      8.78 ns
                     TT      204.9 ps       0.50 ns      8.70 ns
                     FF      160.8 ps       0.46 ns      8.66 ns
compact derivative   SS      277.7 ps       0.58 ns      8.78 ns
                     TT      200.2 ps       0.50 ns      8.70 ns
                     FF      157.0 ps       0.46 ns      8.66 ns
===================  ======  =============  ===========  ============

A tester that changes scan_en between 0.6 and 7.6 ns after a scan_clk edge
meets every build at every corner. The sign-off times setup and hold at every
SE and TE pin in this window. ``make scan-enable-report`` still writes
``rlm_top_scan_enable.rpt`` among each build's views, which gives the tree's
loads, arrivals and slews at each corner with the case removed from the
shift constraints.

The functional inputs, the four resets among them, must be applied between
1.0 and 5.0 ns after a scan_clk edge, and the functional outputs are strobed
5.0 ns before the next edge. The chain ports keep their shift times.

4.2 Capture masks
-----------------

Until release 2.4 no mode timed a capture cycle. The shift constraints
remove hold between the trees at the synchronizers' first stages and at the
captures of held data, because scan_en blocks every D input in shift, so
ATPG had to mask every flop behind those paths. Release 1.0 listed 1,311
flops. The later builds listed 20 more, the T312 registers of the core bank
(``t312_enable_value`` and eight ``t312_value`` bits of each group, and the
two ``t312_request`` bits), which capture the ring mailbox's write data, and
the grade and the compact derivative 4 more again, the hold registers of
release 2.2 (``hold_enable_value`` of each group and the two
``hold_release`` bits).

In the capture mode every capture is timed. A layout without capture
repair, from release 2.6 that of ``rlm_top`` and that of the grade, has
capture constraints that remove hold only at the captures that fail there
at some corner, which ATPG must mask. Every such capture is a
synchronizer's first stage, whose capturing tree reaches its flops later
than the launching tree. The low-power build and the compact derivative
are repaired in capture and mask no flop. ``make capture-masks-LEVEL``
writes the list of each build to ``build/capture/LEVEL/capture_masks.txt``,
and the views of each build carry it as ``rlm_top_capture_masks.txt``. The
counts of each release are listed below.

=======================  ============  ===========  ===========
Build                    Before (2.4)  Release 2.5  Release 2.6
=======================  ============  ===========  ===========
``rlm_top``              1,311         8            3
release 1.1 (ECO)        1,331         8            --
1.1 GHz grade            1,335         3            5
low-power build          1,331         0            0
hold ECO                 1,331         0            --
compact derivative       1,335         0            0
=======================  ============  ===========  ===========

Until release 2.5 ``rlm_top`` was release 1.0's layout, and from release
2.6 it carries release 1.1's function. The ECOs are not delivered from
release 2.6. In release 2.6 the three flops of ``rlm_top`` are the first
stages of the core, FR1 and FR2 mailboxes' acknowledges, and the grade's
five are those three and the first stages of the FR1 handshake's source
reset level and of the FR2 handshake's busy level. In release 2.5
the eight flops of releases 1.0 and 1.1 were the first stages of the FR1
handshake's acknowledge and busy levels, of the FR2 handshake's
acknowledge, busy and reset levels, of the FR2 mailbox's request and
source reset levels and of the core mailbox's acknowledge, and the grade's
three were the first stages of the core and FR1 mailboxes' acknowledges and
of the FR2 handshake's reset level. Each list gives every flop's
exception, class and reason.

5. Register ring
================

The block is one node of the 8-bit register ring. Its node number is 1
(``RING_NODE``), and its ID register (space 3, register 0) reads
0x524C4D02 in ``rlm_top`` and 0x524C4D03 in the low-power build, the 1.1 GHz
grade and the compact derivative, which carry release 2.2's function
(section 17). Releases 1.1 to 2.1 read 0x524C4D02 and release 1.0 read
0x524C4D01.
Every byte passes the node with a latency of 7 ring_clk cycles. The ring
master must send each packet as six contiguous bytes and repeat a request
until it is answered with ACK or ERROR. The node serves one master at a time.
After ``ring_rst_n`` the node takes no byte until ``ring_in_valid`` has been
low for one cycle. The mailbox has no timeout, so a request to a bank whose
clock has stopped without a reset gets RETRY until the ring is reset.

6. Pins
=======

The pins lie on three edges, on M4 at the west and east edges and on M5 at
the south edge. The north edge has no pins. The order along each edge is set
by ``flow/pin_order.cfg`` and is listed below.

=====  =====  ===============================================================
Edge   Pins   Order
=====  =====  ===============================================================
west   84     from south to north: fe1_rst_n, fe1_clk, fe1_pilot_data,
              resource, slot and symbol tags, last, valid, ready,
              fe1_frame_start
east   84     as west, for fe2
south  109    from west to east: scan_in, test_mode, scan_en, scan_clk,
              ``ind1_*``, core_rst_n, core_clk, ``ind2_*``, ring_rst_n,
              ring_clk, ``ring_in_*``, ``ring_out_*``, scan_out
=====  =====  ===============================================================

Each front end's pilot bus therefore enters at the block's edge nearest its
source, and the indication streams and the ring leave on the south edge.

7. Routing and power above the block
====================================

The block routes signals on M2 to M7 and leaves one third of the M7 tracks
to the top. Two vertical M7 bands, each one sixth of the core width
(28.7 um), run the full height of the block over its two macro blocks, near
the west and east edges. The block has no M7 wire or via inside them, so the
top can route north-south front-end buses there on M7. Each band stands
2.1 um in from its core edge. The bands lie at 4.3 to 33.0 um and 143.7 to
172.5 um from the block's west edge (run 7), and the LEF view leaves them
open in its M7 blockage. The LEF view also leaves M7 open over the die
margins, 0 to 2.16 um and 174.58 to 176.74 um from the west edge, where the
block has no shape. The M7 tracks of the block's grid (0.064 um pitch,
first at 0.016 um) whose wire touches no M7 obstruction are listed below,
the same for releases 1.0 and 1.1 and the 1.1 GHz grade (record 19).

======================  ===============================  ======
Opening                 Track centres (um)               Tracks
======================  ===============================  ======
West margin             0.016 to 2.128                   34
West band               4.304 to 32.976                  449
East band               143.824 to 172.432               448
East margin             174.608 to 176.720               34
Over the die                                             965
======================  ===============================  ======

The 965 tracks are 35% of the 2,762 over the die. The track at
143.760 um has its centre in the east band, but its wire overlaps the
blockage west of the band by 1 nm, so it is not counted. M8 and M9 carry
the block's power only.

The block's supply pins VDD and VSS are its M9 straps, 1.6 um wide at a
10.8 um pitch, 16 for each net. The top's grid must reach them on M9 or
above. The block keeps its own static IR drop within 3% of the supply,
measured from those pins at the typical corner with 2.5 mW for each macro
(1.43% in run 7 and 1.37% in the layout of release 2.6, record 46, each an
estimate, since it rests on the macros' stated power and Liberty clock-pin
power). The top's drop to the pins adds to it, so the top's share must be
budgeted separately.

8. Hand-off views
=================

``make views`` writes the hand-off views of each of the four levels from
the final stage of its layout, into ``build/views/`` for ``rlm_top``,
``build/fast/views/`` for the 1.1 GHz grade, ``build/lp/views/`` for the
low-power build and ``build/compact/views/`` for the compact derivative
(``make fast-views``, ``make lp-views`` and ``make compact-views`` write one
level alone). From release 2.6 no ECO's views are delivered. The GDS, the
netlist and the parasitics are copies of the final stage's own files. The
abstract, the pin list, the constraints and the timing models are written
from the final database. Every level has the views listed below, with the
same file names.

============  ===========================  ===================================
View          File                         Content
============  ===========================  ===================================
GDS           ``rlm_top.gds``              layout streamed from the final DEF
                                           with the cell layouts merged, and
                                           the register file macros as empty
                                           cells
netlist       ``rlm_top.v``                routed netlist with scan stitched,
                                           clock, hold and repair buffers, and
                                           without tap and filler cells
SPEF          ``rlm_top.spef``             parasitics extracted from the final
                                           database with the kit's rule file,
                                           one file for every corner
LEF           ``rlm_top.lef``              outline, pins and blockages
Liberty       ``rlm_top_func_ss.lib``,     timing model of the routed block in
              ``rlm_top_func_tt.lib``,     func mode, one corner a file
              ``rlm_top_func_ff.lib``
Liberty       ``rlm_top_shift_ss.lib``,    timing model of the routed block in
              ``rlm_top_shift_tt.lib``,    shift mode, one corner a file
              ``rlm_top_shift_ff.lib``
SDC           ``rlm_top_func.sdc``,        constraints of each mode as the
              ``rlm_top_shift.sdc``,       routed block is timed, the capture
              ``rlm_top_capture.sdc``      mode's with the build's hold
                                           exceptions
pins          ``rlm_top_pins.txt``,        every port with its direction, edge,
              ``pin_order.cfg``            layer and pin centre, and the pin
                                           order file of the layout
scan_en       ``rlm_top_scan_enable.rpt``  arrival, slew and settling times of
                                           the scan_en tree (section 4.1)
masks         ``rlm_top_capture_masks``    flops whose capture ATPG must mask
              ``.txt``                     (section 4.2)
============  ===========================  ===================================

The LEF gives every signal pin on its edge layer (M4 on the west and east
edges, M5 on the south edge) and the VDD and VSS straps on M9 as pins. Every
layer that the block uses, M1 to M9, is blocked over the whole outline,
except the two M7 bands and the M7 die margins, which are left open for the
top's north-south buses. The abstract is written this way because a detailed abstract covers
each pin with the block's own wire on that layer, and OpenROAD's router then
finds no access to the pin.

Each Liberty view is written in a session that reads only that corner's
Liberty files, the routed parasitics and one mode's constraints with the
propagated clock trees. The library and the file carry the mode and corner,
as in ``rlm_top_shift_ff``. The driving cell of the input ports is left out,
so that no arc of the model holds the delay of a cell outside the block. The
model holds the setup and hold checks at the inputs, the clock-to-output
arcs, the insertion delay of each clock tree, and the pin loads and limits.

In the func views the four functional clocks are clock pins. In the shift
views test_mode and scan_en are 1 and scan_clk is the only clock pin. They
hold the insertion delay of scan_clk through the four clock muxes, the setup
and hold checks of every scan_in pin at the first flop of its chain, and an
early and a late clock-to-output arc from scan_clk at every scan_out pin.
The functional ports carry only the bounds of shift mode, and test_mode and
scan_en have no arcs. The top times scan shift with the shift views in place
of the func views, one corner at a time, with test_mode and scan_en held at 1
at its own ports. Both sets contain a cell named ``rlm_top``, so each mode
must read its own set. The figures of run 7's shift views are listed below,
taken from the view check, which reads each table at its smallest slew and
load. Setup and hold give the largest requirement of the eight scan_in pins.

======  ==========  ==========  ==================  ==================
Corner  scan_in     scan_in     scan_out clock-to-  scan_clk insertion
        setup (ps)  hold (ps)   output (ps)         (ps)
======  ==========  ==========  ==================  ==================
SS      -17.5       209.0       355.5 to 576.0      242.2 to 310.8
TT      -23.9       153.3       257.8 to 401.6      176.5 to 236.7
FF      -27.9       123.9       201.5 to 302.0      138.0 to 194.2
======  ==========  ==========  ==================  ==================

The top must balance its scan_clk tree against this insertion delay and meet
the hold check at scan_in, which is large because scan_clk reaches the first
flops well after the pin. The model writer leaves out path exceptions with
``-through`` or ``-to``, so an arc through such an exception is as tight as
the unexcepted path. None of them names a scan path. Every figure of the
models rests on the typical-only view of the ``fakeregfile_128x64`` macro and
is therefore an estimate.

The SDC files are written from a layout session in which the three modes
are read with the trees built and the routed parasitics, the capture mode
followed by the build's file of capture hold exceptions (section 4.2). There
is no Liberty view of the capture mode. They are flat lists of the
project's constraints, in which each port budget is placed against the clock
arrival of one register clock pin inside the block (``-reference_pin``), as
in the block's own sign-off. At the top, the Liberty views stand in for the
block.

``make views`` ends with a check of the views. It fails unless every Liberty
view is named for its mode and corner and can be read line by line, has all
277 signal ports, and has exactly the four functional clocks (func) or
scan_clk (shift) as clock pins, the three views of a mode differ, the
clock-to-output of ``ind1_valid`` and of the latest scan_out fall from SS
through TT to FF, every scan_in pin has setup and hold against scan_clk and
every scan_out pin an early and a late arc from it, and the LEF has every
port of the pin list on its layer with VDD and VSS on M9. From release 2.5
it also requires the capture SDC to have scan_clk as its only clock,
test_mode held at 1, scan_en timed with both delays, and hold exceptions at
exactly the pins of the build's exception file. On run 7's layout it passed
49 items.

9. What the top provides
========================

The top must provide the following:

* the five clocks of section 2, each front-end clock sent with its pilots,
  and every clock running during its reset
* the four reset ports, each held low for at least its minimum length
* ``test_mode`` held static, and ``scan_en`` and the chain ports driven from
  the tester, scan_en within the times of section 4.1
* front ends that hold a beat while ready is low and pulse
  ``feN_frame_start`` for one cycle at each frame boundary
* indication stream users that take words on valid and ready, and may hold
  ready low at any time
* the ring neighbours, with node numbers other than 1 on every other node
* the port budgets of the RLM block interface, section 2.2, met at the
  block's pins
* the supply on M9, with the top's IR drop budgeted on top of the block's 3%

10. Changes in release 1.1
==========================

Release 1.1 adds T312 as a functional ECO on the layout of release 1.0, so
the top keeps its placement of the block. The frozen check of the ECO's
sign-off shows that no port, pin shape, pin order, outline or release cell
changed (run 10), and the abstract and pin list of ``make views-eco`` were the
same as release 1.0's. The changes that the top and its software see are
listed below (RLM block interface, sections 4.2, 6.1 and 6.5).

===============================  ==================================================
Item                             Change
===============================  ==================================================
``Gn_T310``                      [23:16] T312 in frames, [24] T312 enable
``T312_START`` (0x2F, WO)        start request per group
``Gn_STATUS[2]``                 T312 running
Event types 6 and 7              T312 start and T312 expiry on the indication
                                 streams
``ID``, ring node register 0     0x524C4D02
Scan chains                      1,053 or 1,054 flops each, patterns to be made
                                 again
Capture masks, scan_en report    written again from the ECO layout
===============================  ==================================================

The timing views of release 1.1 were written by ``make views-eco`` into
``build/eco/views/`` and passed the same 45 checks. Their numbers differed a
little from release 1.0's, because the ECO's repair and routing changed some
loads. From release 2.6 ``rlm_top`` carries release 1.1's function in a
layout of its own, and the ECO and its views are built only at their own
commit (section 17). Of the figures of sections 4.1 and 4.2, the ECO layout
gave the ones below at SS (``make views-eco`` on run 10).

=====================================  ============  ============
Figure                                 Release 1.0   Release 1.1
=====================================  ============  ============
scan_en settling before a shift edge   974.4 ps      985.9 ps
scan_en settling before capture        933.9 ps      943.3 ps
scan_en worst slew                     261.2 ps      271.4 ps
Flops masked in capture                1,311         1,331
=====================================  ============  ============

11. The 1.1 GHz grade
=====================

The 1.1 GHz grade (release 2.0) runs core_clk at 909.091 ps with release
1.1's function, and drops into the slot of release 1.0's abstract. Nothing
changes at the pins: its abstract equals release 1.0's in outline, pins,
layers and obstructions (``make fast-lef``), and its pin list is the same
line for line. The other clocks, the port budgets in ns, the resets, the
register map and the scan ports are those of release 1.1. What the top sees
differently is listed below.

===============================  ==================================================
Item                             Change
===============================  ==================================================
func SDC                         core_clk 909.091 ps, setup uncertainty 27.273 ps,
                                 crossing and reset bounds into core_clk 909.091 ps
Liberty views                    new arcs and insertion delays from the grade's
                                 layout, in both modes and at every corner
``TIMEBASE``, ``Gn_BUDGET``      1,100 core cycles per us, budgets at most
                                 2^19 cycles (476.6 us) apart
Decisions                        about 26 ns sooner after a full grid's handover,
                                 so one near a period boundary can be evaluated
                                 one period earlier than in release 1.1
Scan chains                      1,053 or 1,054 flops each, patterns to be made
                                 again
Capture masks, scan_en report    written again from the grade's layout
===============================  ==================================================

The identifier reads 0x524C4D02 as in release 1.1, so software takes the
core rate from the part number. The views are written by ``make views`` (or
``make fast-views`` alone) into ``build/fast/views/`` and pass the same 45
checks as release 1.0's. The figures below come from the view check and the
handoff reports of run 15 at SS, beside release 1.1's of run 10.

=====================================  ============  ============
Figure                                 Release 1.1   Grade
=====================================  ============  ============
``ind1_valid`` clock-to-output         421.5 ps      401.2 ps
scan_out clock-to-output, latest       531.4 ps      579.4 ps
scan_en settling before a shift edge   985.9 ps      1,028.1 ps
scan_en settling before capture        943.3 ps      1,031.0 ps
scan_en worst slew                     271.4 ps      262.9 ps
Flops masked in capture                1,331         1,331
=====================================  ============  ============

The top times the grade with its own func views and SDC, at the core
period above. The shift views and the shift SDC are used as in section 8.

12. The low-power build
=======================

The low-power build runs release 1.1's function at 1.0 GHz with each macro
clock gated per bank (RLM block specification, section 17). Like the grade,
it drops into the slot of release 1.0's abstract. Its outline, pins, layers,
M7 bands and supply pins are release 1.0's, so its LEF equals release 1.0's
and its pin list is the same line for line. The three builds differ for the
top as listed below.

===============================  ================  ================  ===================
Item                             Release 1.1       1.1 GHz grade     Low-power build
===============================  ================  ================  ===================
Sign-off configuration           ``rlm_top-eco``   ``rlm_top_fast``  ``rlm_top_lp``
Core period                      1.0 ns            0.909091 ns       1.0 ns
func SDC                         release 1.0's     the grade's       release 1.0's
Abstract                         release 1.0's     equal to release  equal to release
                                                   1.0's             1.0's
Workload power at TT (estimate)  65.702 mW         68.541 mW         32.922 mW
                                 (run 21)          (run 20)          (run 25)
===============================  ================  ================  ===================

Each figure comes from the build's sign-off: release 1.1's in run 21, the
grade's in run 20 and the low-power build's in run 25. The low-power
figure rests on the workload's enables, and would rise to about 39.5 mW
with both streams and the estimator busy in every cycle. The three builds share the register map,
the ports, the transfer rules and the scan ports, and the RLM block
interface does not change for any of them. The identifier reads 0x524C4D02
in all three, so software and test take the build from the part number.
From release 2.6 the low-power build carries release 2.2's function, with
the hold, and reads 0x524C4D03 (section 17).

The low-power build's timing views, scan chains, capture masks and scan_en
report are written again from its own layout, as for the grade. Its scan_en
tree also reaches the test enables of the sixteen macro clock gates. In
shift mode these gates are open and the macros see every scan_clk edge as
before. In a capture cycle a macro sees the scan_clk edge only where its
port's enable is high, which leaves its contents as they would otherwise
be.

13. Release 2.2: spare cells and the hold
=========================================

Release 2.2 is the low-power build laid out again with spare cells in its
base, and on that base the hold after radio link failure made as a
metal-only ECO (RLM block specification, section 18). For the top it drops
into the same slot as before.

===============================  ==================================================
Item                             Release 2.2 against release 2.1
===============================  ==================================================
Ports, pin shapes, pin order     unchanged; the abstracts of the base and the ECO
                                 equal release 1.0's
Outline, M7 bands, supply pins   unchanged, 965 free M7 tracks
Masks                            the base is a new layout, so every mask is new
                                 against release 2.1; the ECO changes only M1 to
                                 M6 and V1 to V5 of the base, and a later change
                                 on this base can be made the same way
Sign-off configuration           ``rlm_top_lp-eco`` (base ``rlm_top_lp``)
Liberty views, SDC               from the ECO's own layout, release 1.0's
                                 constraints
Scan chains                      1,061 or 1,062 flops each with the 65 spare
                                 flops; patterns to be made again
Workload power (estimate)        33.1 mW (run 29), release 2.1 32.9 mW (run 25)
===============================  ==================================================

For software the register map gains four bits and the identifier changes.

* ``Gn_T310[25]`` enables the hold of group n and reads back as written.
  It is 0 after a core reset. A driver must set it to use the hold. A
  driver of release 2.1 writes it as 0 whenever it sets T310, and then sees
  release 2.1's behaviour, also if a hold was set before.
* ``Gn_STATUS[3]`` reads the hold: set by a T310 or T312 expiry while the
  enable is 1; while it is set no IS or OOS indication of the group is
  evaluated, the counters stay at 0 and neither timer starts.
* Writing 1 to ``CLEAR[2]`` releases group 1's hold and ``CLEAR[3]`` group
  2's, in the cycle after the bank performs the write.
* ``ID`` and the ring node's identifier reply read 0x524C4D03, which tells
  release 2.2 from releases 1.1 to 2.1 (0x524C4D02) and 1.0
  (0x524C4D01).

The outcomes where requests meet are those of the RLM block interface,
sections 6.1, 7.1 and 8. From release 2.6 the hold ECO is no longer
delivered, and the low-power build carries the hold in a layout of its own
(section 17).

14. Release 2.3: the grade's next base
======================================

From release 2.3 the 1.1 GHz grade is laid out on a new base that
carries release 2.2's function, with the macro clocks gated per bank and
spare cells in its base (RLM block specification, section 19). For the top
it drops into the same slot as before, at the same core period. The
grade of sections 11 and 12 is release 2.0's, which keeps release 1.1's
function and identifier.

The top sees the changes below against release 2.0.

===============================  ==================================================
Item                             Release 2.3 grade against release 2.0
===============================  ==================================================
Abstract                         release 1.0's LEF, with outline, pins, pin
                                 order, layers, M7 bands and supply pins
                                 unchanged
Masks                            all new, since this is a new base and not a
                                 metal change. A later change on this base can
                                 be made in metal on its spare cells
Sign-off configuration           ``rlm_top_fast``, with a workload power goal of
                                 45 mW
func SDC                         the grade's, core_clk 909.091 ps
Liberty views                    new arcs and insertion delays from the new
                                 layout, in both modes and at every corner
Scan chains                      1,062 or 1,063 flops each with the spare flops
                                 (run 31, at placement), patterns to be made
                                 again
scan_en loads                    sixteen more, the macro gates' test enables
Capture masks, scan_en report    written again from the new layout
Workload power (estimate)        33.9 mW (run 33), release 2.0 68.5 mW
===============================  ==================================================

The workload power is expected near 34 mW, because the macro clock pins
now see only the edges at which their port writes or reads, as in the
low-power build (section 12).
In shift mode the macro gates are open, and in a capture cycle a macro
sees the scan_clk edge only where its port's enable is high.

For software the grade now has release 2.2's register map, identifier and
transfer rules. The RLM block interface, sections 6.1, 7.1 and 8, gives
the bits below and the outcomes where requests meet.

* ``Gn_T310[25]`` enables the hold of group n and reads back as written.
  It is 0 after a core reset, and a driver that writes it as 0 never sees
  a hold.
* ``Gn_STATUS[3]`` reads the hold, which a T310 or T312 expiry sets while
  the enable is 1.
* Writing 1 to ``CLEAR[2]`` releases group 1's hold and ``CLEAR[3]``
  group 2's.
* ``ID`` and the ring node's identifier reply read 0x524C4D03.

Release 2.2 and the grade from release 2.3 read the same identifier, so
the part number, not the block, tells the grades apart. ``TIMEBASE`` and
``Gn_BUDGET`` still count 1,100 core cycles per us in the grade, as in
section 11.

15. Release 2.4: the compact derivative
=======================================

Release 2.4 is the compact derivative, ``rlm_top_compact``. It carries
release 2.2's function at 1.0 GHz, with the macro clocks gated per bank
and spare cells in its base, in a slot 10% smaller than release 1.0's (RLM
block specification, section 20). It does not fit release 1.0's slot
unchanged. The top gives it a slot of its own, 167.616 x 104.76 um
(17,559.5 um2), 1.6:1 as before.

The top sees the changes below against release 2.2.

===============================  ==================================================
Item                             Compact derivative against release 2.2
===============================  ==================================================
Abstract                         a new LEF with the outline 167.616 x 104.76 um,
                                 core 163.296 x 100.44 um at (2.16, 2.16) um
Pins                             the same edges, layers and order, spread evenly
                                 over the shorter core spans, about 1.18 um apart
                                 on the west and east edges and 1.48 um on the
                                 south edge (1.25 and 1.57 um before)
M7 bands                         27.216 um wide, at 4.3 to 31.5 um and 136.1 to
                                 163.4 um from the block's west edge
Supply pins                      M9 straps of the same width and pitch over the
                                 narrower core
Masks                            all new, since this is a new layout
Sign-off configuration           ``rlm_top_compact``, with a die area goal of
                                 17,560 um2 and a workload power goal of 45 mW
func SDC                         release 1.0's, core_clk 1.0 ns
Liberty views                    new arcs and insertion delays from the
                                 derivative's layout, in both modes and at every
                                 corner, close to the low-power build's
Scan chains                      1,060 or 1,061 flops each with the spare flops
                                 (run 35, at placement), patterns to be made
                                 again
Capture masks, scan_en report    written again from the derivative's layout
Workload power (estimate)        33.2 mW (run 38), against release 2.2's
                                 33.1 mW (run 29)
===============================  ==================================================

The LEF leaves M7 open over both bands and over the die margins, 0 to
2.16 um and 165.456 to 167.616 um from the west edge, as in section 7. The
die has about 2,619 M7 tracks, and at least 873, a third, must be free.
The derivative's abstract has
916 free tracks (run 38). The block's
own static IR drop stays within 3% of the supply, measured as in section
7, and is 0.55% on the worse rail (run 38), an
estimate. The top's drop to the pins adds to
it.

The views are written by ``make views`` (or ``make compact-views`` alone)
into ``build/compact/views/`` and checked as in section 8. The top times
the derivative with its own views, at release 1.0's core period.

For software the derivative has release 2.2's register map, identifier
and transfer rules. The RLM block interface, sections 6.1, 7.1 and 8,
gives the bits below and the outcomes where requests meet.

* ``Gn_T310[25]`` enables the hold of group n and reads back as written.
  It is 0 after a core reset, and a driver that writes it as 0 never sees
  a hold.
* ``Gn_STATUS[3]`` reads the hold, which a T310 or T312 expiry sets while
  the enable is 1.
* Writing 1 to ``CLEAR[2]`` releases group 1's hold and ``CLEAR[3]``
  group 2's.
* ``ID`` and the ring node's identifier reply read 0x524C4D03.

Release 2.2, the grade from release 2.3 and the derivative read the same
identifier, so the part number tells them apart. ``TIMEBASE`` and
``Gn_BUDGET`` count 1,000 core cycles per us, as in release 2.2.

16. Release 2.5: the capture mode
=================================

Release 2.5 times a capture cycle in every build (RLM block specification,
section 21). ATPG uses the capture mode's constraints and masks only the
flops of each build's list (section 4.2). The top and the tester see the
changes below.

===============================  ==================================================
Item                             Change in release 2.5
===============================  ==================================================
Capture SDC                      ``rlm_top_capture.sdc`` among each build's views,
                                 with the build's hold exceptions
scan_en in a capture cycle       the window of section 4.1, 0.6 to 7.6 ns after
                                 the scan_clk edge at the port for every build
Functional ports in capture      applied 1.0 to 5.0 ns after a scan_clk edge,
                                 strobed 5.0 ns before the next
Capture masks                    8 flops in releases 1.0 and 1.1, 3 in the grade,
                                 none in the low-power builds and the compact
                                 derivative
Compact derivative               a new layout (run 41) with the same outline,
                                 pins, bands and function, new masks, Liberty
                                 views and SPEF, 916 free M7 tracks and 0.51% of
                                 IR drop (run 42), 33.1 mW of workload power
Release 1.0, 1.1, the grade and  layouts, masks, LEF and Liberty views unchanged
the low-power builds
===============================  ==================================================

The capture SDC names registers inside the block through ``-reference_pin``
as the other two do, and has no Liberty view of its own. A top that times
its capture cycle flat reads the build's netlist, SPEF and capture SDC.

17. Release 2.6
===============

Release 2.6 repairs two behaviours of the RTL in every build and lays every
build out again, whole, from the repaired RTL (RLM block specification,
section 22). Nothing changes at the ports: the pins, their edges, layers
and order, the outlines, the M7 bands, the supply pins, the clocks and the
port budgets are those of release 2.5. The repaired behaviours are listed
below.

* A ring write to a ``Gn_RESk`` register that the core bank performs while
  the group's occasion is read no longer splits its measurement. The
  estimator takes the group's resource settings at the occasion's grant, so
  the whole occasion is measured with the old or with the new settings (RLM
  block interface, section 8).
* The ring node's mailbox words and the banks' answer registers no longer
  load during a reset. A ring reset that cuts an access can no longer make a
  bank perform a read as a write, and a cut write acts, if at all, as it
  was written (RLM block interface, sections 5.3 and 7.1).

The four deliverables, ``rlm_top``, the 1.1 GHz grade, the low-power build
and the compact derivative, are listed below. Their workload power and the
block's own IR drop are sign-off estimates (record 46).

=====================  ============  ===========  =======  =============  =====  ========  =======
Build                  Function      Identifier   Core     Slot           Masks  Workload  IR drop
                                                  clock                          power
=====================  ============  ===========  =======  =============  =====  ========  =======
``rlm_top``            release 1.1   0x524C4D02   1.0 GHz  release 1.0's  3      65.6 mW   1.37%
``rlm_top_fast``       release 2.2   0x524C4D03   1.1 GHz  release 1.0's  5      34.3 mW   0.98%
``rlm_top_lp``         release 2.2   0x524C4D03   1.0 GHz  release 1.0's  0      33.1 mW   0.87%
``rlm_top_compact``    release 2.2   0x524C4D03   1.0 GHz  section 15     0      33.0 mW   0.59%
=====================  ============  ===========  =======  =============  =====  ========  =======

``rlm_top`` carries release 1.1's function, T312 included, which release
2.5 delivered as the ECO ``rlm_top-eco``, so its register map and
identifier are release 1.1's where release 1.0's layout read 0x524C4D01.
The low-power build carries release 2.2's function, with the hold after
radio link failure, which release 2.5 delivered as the hold ECO
``rlm_top_lp-eco``, and the grade and the compact derivative keep it. The
two ECOs are not delivered, and their views are no longer written. Every
layout is new, so every mask is new, and each build's netlist, SPEF,
Liberty views, SDC, scan chains, capture masks and scan_en report are
written again from its own layout (section 8). Test patterns must be made
again for every build. ATPG masks the flops of section 4.2, and the tester
drives scan_en in the window of section 4.1, which stays 0.6 to 7.6 ns
after the scan_clk edge.
