.. ----------------------------------------------------------------------------
.. interface.rst : RLM block ports, registers and protocols
.. ----------------------------------------------------------------------------

===================
RLM block interface
===================

1. Design
=========

The RLM block ``rlm_top`` takes de-mapped reference-signal pilots from two
receive front ends, one stream per cell group, and reports in-sync and
out-of-sync indications, T310 events and measurement reports on one output
stream per group. Group 1 is the FR1 master cell group on fe1_clk, and group 2
is the FR2 PSCell on fe2_clk. Settings and status are reached over an 8-bit
register ring on ring_clk. This document gives what is seen at the ports and
in the registers. The algorithms behind it are given in the RLM block
specification.

2. Ports
========

2.1 Port list
-------------

Every port of ``rlm_top`` is listed below. Widths are in bits.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - fe1_clk
     - in
     - 1
     -
     - group 1 front-end clock, 491.52 MHz
   * - fe2_clk
     - in
     - 1
     -
     - group 2 front-end clock, 737.28 MHz
   * - ring_clk
     - in
     - 1
     -
     - register ring clock, 100 MHz
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - core_rst_n, fe1_rst_n, fe2_rst_n, ring_rst_n
     - in
     - 1
     - async
     - active-low reset of each domain
   * - test_mode
     - in
     - 1
     - static
     - 1 selects scan_clk at all four clock muxes
   * - scan_en
     - in
     - 1
     - scan_clk
     - scan shift enable and test enable of every clock gate
   * - scan_in
     - in
     - 8
     - scan_clk
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - scan chain outputs
   * - fe1_pilot_valid
     - in
     - 1
     - fe1_clk
     - beat valid
   * - fe1_pilot_ready
     - out
     - 1
     - fe1_clk
     - beat accepted when valid and ready are both high
   * - fe1_pilot_data
     - in
     - 64
     - fe1_clk
     - two pilots, {q1, i1, q0, i0}, 16-bit signed each
   * - fe1_pilot_resource
     - in
     - 3
     - fe1_clk
     - resource tag, 0 to 7
   * - fe1_pilot_slot
     - in
     - 7
     - fe1_clk
     - slot tag, 0 to 79
   * - fe1_pilot_symbol
     - in
     - 4
     - fe1_clk
     - symbol tag, 0 to 13
   * - fe1_pilot_last
     - in
     - 1
     - fe1_clk
     - last beat of an occasion
   * - fe1_frame_start
     - in
     - 1
     - fe1_clk
     - one-cycle pulse at each radio frame boundary
   * - ``fe2_*``
     -
     -
     - fe2_clk
     - as ``fe1_*``, for group 2
   * - ind1_valid
     - out
     - 1
     - core_clk
     - group 1 indication word valid
   * - ind1_ready
     - in
     - 1
     - core_clk
     - word taken when valid and ready are both high
   * - ind1_data
     - out
     - 32
     - core_clk
     - indication word
   * - ``ind2_*``
     -
     -
     - core_clk
     - as ``ind1_*``, for group 2
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - ring byte valid
   * - ring_in_data
     - in
     - 8
     - ring_clk
     - ring byte
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - ring byte valid
   * - ring_out_data
     - out
     - 8
     - ring_clk
     - ring byte

The block has 277 signal ports. The clock frequencies are the highest at which
the block is timed. The clocks are mutually asynchronous and must run while
their resets are asserted, because every register resets synchronously.

2.2 Port timing
---------------

Input and output budgets count from the mean clock arrival at the block's
registers and apply each way, as listed below. Every port is timed with a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

========================================  ==========  ===============
Ports                                     Clock       Budget
========================================  ==========  ===============
``fe1_pilot_*``, ``fe1_frame_start``      fe1_clk     0.814 ns
``fe2_pilot_*``, ``fe2_frame_start``      fe2_clk     0.542 ns
``ind1_*``, ``ind2_*``                    core_clk    0.450 ns
``ring_in_*``, ``ring_out_*``             ring_clk    4.0 ns
========================================  ==========  ===============

The resets are asynchronous and the reset ports carry no budget. The scan
ports are timed in shift mode only, with the budgets stated in the shift-mode
constraints.

3. Pilot streams
================

3.1 Beat format
---------------

A beat carries two pilots. The fields of ``feN_pilot_data`` are listed below.

=======  ======  ===============================
Bits     Field   Content
=======  ======  ===============================
15:0     i0      pilot 0, in-phase, signed
31:16    q0      pilot 0, quadrature, signed
47:32    i1      pilot 1, in-phase, signed
63:48    q1      pilot 1, quadrature, signed
=======  ======  ===============================

Pilot 0 of a beat comes before pilot 1 in sequence order. The resource, slot
and symbol tags and ``last`` belong to both pilots of the beat.

3.2 Occasions and runs
----------------------

A beat is transferred in a cycle in which ``feN_pilot_valid`` and
``feN_pilot_ready`` are both high. The sender may hold valid high while ready
is low, and the block never takes a beat in a cycle with ready low. An
occasion is a sequence of at most 512 beats that ends with the beat flagged
``last``.

Pilots arrive resource-major, and within a resource in slot and symbol order.
A run is a maximal sequence of beats with equal resource, slot and symbol
tags, and an occasion holds at most 24 runs. A new run starts when any tag
changes. Runs of one resource need not be adjacent in slot or symbol, and a
resource may be absent from an occasion.

3.3 Protocol errors
-------------------

The four protocol errors are listed below with their flag bit in the
front-end bank's ``STATUS`` register.

===  ==================================================================
Bit  Error
===  ==================================================================
0    resource tag lower than that of the current run
1    same resource, with (slot, symbol) lower than that of the current
     run, compared slot first
2    a 25th run in one occasion
3    a 513th beat in one occasion
===  ==================================================================

On an error the occasion is dropped, the error's sticky flag is set and the
saturating 16-bit error count is incremented. A beat with several errors sets
every flag that applies and increments the count once. Beats are then
discarded up to and including the next beat flagged ``last``, which may be the
erroring beat itself, and the next beat starts a new occasion. A dropped
occasion produces no measurement report and no decision.

3.4 Ready
---------

While the group is enabled, ready is low in the cases below and high
otherwise:

* while the front-end domain is in reset
* after its reset, until the core is out of reset, the buffer handshake is
  idle and the core neither holds nor reads the buffer
* in the cycle after a beat flagged ``last`` is accepted, while that beat is
  checked, whether or not the beat completes an occasion
* after a beat flagged ``last`` has completed an occasion without error,
  until the core has acknowledged the occasion, or until the occasion is
  dropped because the core is seen in reset

While the group's ``CTRL.enable`` bit is 0, ready is high outside reset and
every beat is discarded. A beat taken while the group is disabled drops the
occasion in progress, and unless it is flagged ``last``, beats are discarded
after the enable is set up to and including the next beat flagged ``last``.
The dropped occasion's earlier beats are not counted as discarded. Since
``CTRL.enable`` resets to 0, this is the state after a front-end reset. The
front-end bank counts as listed below.

=================  ===========================================================
Counter            Counts
=================  ===========================================================
``COUNTS[15:0]``   handovers to the core (requests raised), wrapping
``COUNTS[31:16]``  discarded beats, saturating: beats taken while disabled,
                   beats skipped after a reset, an error or a beat taken while
                   disabled, and the erroring beat itself
``STATUS[31:16]``  protocol errors, saturating
=================  ===========================================================

Beats of a dropped occasion that came before its error are not counted as
discarded. An occasion that completes while the core is seen in reset is
dropped and not counted as a handover. A CLEAR that takes effect in the same
cycle as an error, a handover or a discarded beat wins, and that event is
neither flagged nor counted.

3.5 Frame start
---------------

``feN_frame_start`` is a one-cycle pulse at each radio frame boundary of the
group's cell, at any spacing and at any offset from the other group's. It is
sampled in every cycle outside the front-end reset, whatever the state of
ready. A pulse becomes a frame strobe in the core about five core cycles after
the front-end edge that sampled it. Strobes are not counted while the core is
in reset or the group's front-end reset is seen in the core, nor for 6 core
cycles after either ends, so a pulse within about 10 ns of the end of a
front-end reset may be missed. The 10 ns is an estimate (RLM block
specification, section 7.1).

4. Indication streams
=====================

4.1 Transfer rules
------------------

A word is transferred in a cycle in which ``indN_valid`` and ``indN_ready``
are both high. Once valid is shown, the word and valid are held until the word
is taken, and no word is lost, except through a core reset. Valid is low
while the core domain is in reset. The user may hold ready low for any time.

4.2 Word formats
----------------

The word type is in bits 31:28, as listed below.

====  ===================  ===================================
Type  Name                 Issued
====  ===================  ===================================
1     ``IND_IN_SYNC``      IS indication at a period boundary
2     ``IND_OUT_OF_SYNC``  OOS indication at a period boundary
3     ``IND_T310_START``   T310 started
4     ``IND_T310_STOP``    T310 stopped by N311 IS indications
5     ``IND_T310_EXPIRY``  T310 expired
6     ``IND_T312_START``   T312 started by a start request
7     ``IND_T312_EXPIRY``  T312 expired
8     ``IND_REPORT``       measurement report of one resource
====  ===================  ===================================

Types 6 and 7 are issued from release 1.1 on. The fields of an event word
(types 1 to 7) are listed below.

=======  ===========================================================
Bits     Content
=======  ===========================================================
31:28    type
27:24    0
23:16    for OOS the N310 count and for IS the N311 count, after this
         indication's increment and before a T310 start or stop clears
         it (N310 = 3: the third OOS word shows 3), 0 for timer words
15:0     frame counter, including the strobe that caused the event, or
         for a T312 start, including any strobe of the cycle in which the
         request arrived
=======  ===========================================================

The fields of a report word (type 8) are listed below.

=======  ===========================================================
Bits     Content
=======  ===========================================================
31:28    8
27:25    resource
24       below Qout
23       above Qin
22       floor, set when this measurement fell to the floor for zero power
         or fewer than two pairs. Where the exact S^2 is zero, or positive
         with an SINR below -30 dB, the flag may be set or clear. The clamp
         at -30 dB sets it in no other case.
21:16    occasion number, the number of the group's occasions mapped
         before this one, mod 64, from 0 after the core reset
15:0     filtered SINR, signed Q8.8 dB
=======  ===========================================================

The flags and the SINR of a report are those of the resource's filtered value
after this measurement. A group sends one report per resource present in an
occasion, in resource order.

4.3 Queues and order
--------------------

Each stream has an event queue and a report queue, each holding 8 words
behind the word shown on the stream. Events are sent ahead of reports, and
each queue keeps its own order. A cycle can issue up to four events, which
enter the event queue one cycle later in the order T310 expiry, T312 expiry,
IS or OOS, T310 start or stop, then T312 start (RLM block specification,
section 7.3). The space in a queue is taken at the start of a cycle, so a
queue that is full then drops an arriving word even if a word leaves in the
same cycle.

An event that finds the event queue full is dropped, and the group's sticky
event overflow flag is set (``Gn_STATUS[1]``). When several events of one
strobe meet a nearly full queue, the earliest in the order above are kept. A
report that finds the report queue full is dropped, and the group's saturating
drop count is incremented (``Gn_DROPS``). Measurement never stalls, whatever
the state of the stream.

5. Register ring
================

5.1 Packets
-----------

The ring carries packets of six bytes, with valid high on all six bytes in
consecutive cycles. Valid may be low between packets. The bytes are listed
below in the order of transfer.

====  =====  =========================================================
Byte  Name   Content
====  =====  =========================================================
0     H      [7:6] command, [5:4] status, [3:0] node
1     A      [7:6] space, [5:0] register
2     D0     data [7:0]
3     D1     data [15:8]
4     D2     data [23:16]
5     D3     data [31:24]
====  =====  =========================================================

The codes are listed below.

=============  ======  ======  =================================
Field          Code    Name    Meaning
=============  ======  ======  =================================
command        0       NOP     no request
command        1       WRITE   write D0 to D3
command        2       READ    read into D0 to D3
command        3               not used, answered with ERROR
status         0       NONE    request not yet answered
status         1       ACK     done, read data in D0 to D3
status         2       RETRY   not done, send the request again
status         3       ERROR   refused or cut, no data
space          0       core    core bank
space          1       fe1     group 1 front-end bank
space          2       fe2     group 2 front-end bank
space          3       node    the node's own registers
=============  ======  ======  =================================

The block's node number is 1.

5.2 Forwarding
--------------

Every byte passes from ``ring_in`` to ``ring_out`` with the same fixed
latency of 7 ring_clk cycles, so a packet leaves as it arrived, contiguous. The
node holds a whole packet before its header leaves. A packet passes unchanged
if its node differs from 1, its command is NOP or its status is not NONE. A
request to node 1 with status NONE is answered in place by rewriting the
status and, for a read answered with ACK, D0 to D3. A write keeps its data
bytes.

If valid falls inside a packet, the partial packet is discarded. The node
emits valid low for its bytes, and no access starts. After its reset the node
takes no byte until it has seen ``ring_in_valid`` low for one cycle, so that
the tail of a packet is never read as a header. Bytes before that gap are not
forwarded.

5.3 Requests
------------

The node has one mailbox, which is idle, busy with an access in flight, or
holding the result of a completed access. A request to node 1 with status NONE
is answered as listed below, in order of precedence.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Request and mailbox state
     - Answer
   * - command 3, in any state
     - ERROR. The mailbox is unchanged.
   * - access in flight
     - RETRY. The request is not taken.
   * - result held, same command and A byte
     - The held result, ACK (with the read data for a read) or ERROR. The
       mailbox becomes idle.
   * - space 3, mailbox idle or holding another result
     - Answered at once: ACK with the block identifier (section 6.1) for a
       read of register 0, ERROR
       for any other register or a write. A held result is dropped.
   * - space 0 to 2, target domain seen in reset
     - ERROR at once, and no access starts. A held result is dropped.
   * - space 0 to 2, the target's handshake still returning to idle from the
       previous access
     - RETRY without starting. A held result is dropped.
   * - space 0 to 2, otherwise
     - The access starts and the packet leaves with RETRY. A held result is
       dropped.

An access in flight ends with ERROR if the target domain is reset before it
completes, and a reset seen in the same cycle as the completion wins. It also
ends with ERROR if its register is not mapped or if it writes a read-only
register. A cut access returns no data, and a write cut by a reset may or may
not have taken effect, and acts, if at all, as it was written. D0 to D3 are
rewritten only for a read answered with ACK. The node learns of a bank's reset up to about three ring_clk periods
after the reset begins and after it ends, and answers by its own view.

The master repeats a request until it gets ACK or ERROR. Only one master can
use the node at a time, because a different request drops the held result.
The mailbox has no timeout. An access to a bank whose clock stops without a
reset holds the mailbox, and every request then gets RETRY until the ring is
reset.

6. Registers
============

6.1 Core bank
-------------

The core bank is space 0. Its registers are 32 bits wide and are listed below
with their reset values. Bits that are not listed read 0 and ignore writes.
Any access to an unmapped address, and a write to a read-only register,
returns ERROR and changes nothing.
Settings are written only from the ring and status registers only by the
block, so no register has two writers. A write takes effect in the cycle
after the bank performs it, and so does a CLEAR.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 48 20

   * - Addr
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - CTRL
     - RW
     - [0] group 1 enable, [1] group 2 enable
     - 0
   * - 0x01
     - G1_BUDGET
     - RW
     - [19:0] deadline budget in core cycles
     - 1000
   * - 0x02
     - G2_BUDGET
     - RW
     - [19:0] deadline budget in core cycles
     - 1000
   * - 0x03
     - G1_IND
     - RW
     - [7:0] indication period in frames, [15:8] N310, [23:16] N311,
       [26:24] filter k
     - period 1, N310 1, N311 1, k 0
   * - 0x04
     - G1_T310
     - RW
     - [15:0] T310 in frames, [23:16] T312 in frames, [24] T312 enable,
       [25] hold enable
     - T310 100, T312 0, both disabled
   * - 0x05
     - G2_IND
     - RW
     - as G1_IND
     - as G1_IND
   * - 0x06
     - G2_T310
     - RW
     - as G1_T310
     - as G1_T310
   * - 0x07
     - QLEVEL
     - RW
     - [15:0] Qout, [31:16] Qin, BLER in Q0.16
     - Qout 6554, Qin 1311
   * - 0x08 to 0x0F
     - G1_RES0 to G1_RES7
     - RW
     - resource settings of group 1 (section 6.2)
     - 0
   * - 0x10 to 0x17
     - G2_RES0 to G2_RES7
     - RW
     - resource settings of group 2
     - 0
   * - 0x18 to 0x27
     - BLER0 to BLER15
     - RW
     - BLERi holds table entry 2i in [15:0] and entry 2i + 1 in [31:16]
       (section 6.3)
     - default table
   * - 0x28
     - G1_STATUS
     - RO
     - [0] T310 running, [1] event overflow (sticky), [2] T312 running,
       [3] hold, [15:8] N310 count, [23:16] N311 count
     - 0
   * - 0x29
     - G1_DROPS
     - RO
     - [15:0] dropped reports, saturating
     - 0
   * - 0x2A
     - G2_STATUS
     - RO
     - as G1_STATUS
     - 0
   * - 0x2B
     - G2_DROPS
     - RO
     - as G1_DROPS
     - 0
   * - 0x2C
     - CLEAR
     - WO
     - writing 1 to [0] clears group 1's overflow flag and drop count,
       [1] likewise for group 2, [2] releases group 1's hold, [3] group
       2's hold; reads 0
     - 0
   * - 0x2D
     - TIMEBASE
     - RO
     - [19:0] arbiter timebase
     - 0
   * - 0x2E
     - ID
     - RO
     - block identifier, 0x524C4D03 (0x524C4D02 in releases 1.1 to 2.1,
       0x524C4D01 in release 1.0)
     - 0x524C4D03
   * - 0x2F
     - T312_START
     - WO
     - writing 1 to [0] requests a T312 start for group 1, [1] for group
       2; reads 0
     - 0

A zero period, N310 or N311 is taken as 1. A T310 of 0 or 1 expires at the
next frame strobe. A T312 start request is ignored unless T312 is enabled,
T310 runs and neither stops nor expires in that cycle, and T312 does not run.
A T312 of S frames expires at the (S + 1)-th strobe after the request, so a
setting of 0 expires at the next strobe (RLM block specification, section
7.3). ``T312_START`` and the new fields of ``Gn_T310`` and ``Gn_STATUS`` exist
from release 1.1 on. The filter setting k decides whether a dead link is
reliably declared out of sync. A noise-only resource of 48 pilots gives in
sync in about 16% of single decisions at k = 0, an estimate from a unit
testbench that was not kept. Out of sync on a noise-only link therefore needs
k >= 2 or N310 above 1 (RLM block specification, section 5.4).

The hold stops the evaluation of a group's indications after a radio link
failure until software releases it. While the group's hold enable
(``Gn_T310[25]``) is 1, a T310 or T312 expiry sets the group's hold, which
``Gn_STATUS[3]`` shows. While the hold is set, from the expiry's own strobe
on, no IS or OOS indication of the group is evaluated, so both counts stay at
0 and neither T310 nor T312 starts. The expiry words are issued as before,
and measurement reports continue. A decision that reaches a period boundary
while the hold is set is consumed there without an indication. Writing 1 to
``CLEAR[2]`` releases group 1's hold and ``CLEAR[3]`` group 2's, and a
boundary is evaluated again from the cycle after the bank performs the
write. A release while the hold is clear has no effect. The hold is also
cleared in every cycle in which its enable is 0, so software that writes
``Gn_T310`` with bit 25 at 0 never sees a hold. With both enables at 0 the
block behaves as release 2.1, whatever the holds, apart from the identifier
and the bits of this paragraph, which are new after release 2.1. A read of
``Gn_T310`` returns the enable in bit 25 as written.

6.2 Resource settings
---------------------

Each ``Gn_RESk`` register holds the settings of resource k of group n, as
listed below.

=======  ==========  =====================================================
Bits     Field       Content
=======  ==========  =====================================================
9:0      ID          CSI-RS scrambling ID, or physical cell ID for SSB
12:10    SSB index   PBCH DMRS SSB index
13       type        0 CSI-RS, 1 SSB PBCH DMRS
14       enable      the resource takes part in the group decision
26:16    m0          sequence index of the resource's first pilot
=======  ==========  =====================================================

Changing the enable bit from 0 to 1 restarts the resource's layer-1 filter at
its next measurement and clears its kept flags. A write that leaves it at 1
does neither. A resource that is present in an occasion is measured and
reported whether or not it is enabled.

6.3 BLER table
--------------

Entry i of the BLER table is the BLER in Q0.16 at (i - 20) dB. The reset
values are listed below. They form a logistic curve with 50% at -12 dB that
software replaces.

===  =======  ======  ===  =======  ======  ===  =======  ======
i    SINR dB  Value   i    SINR dB  Value   i    SINR dB  Value
===  =======  ======  ===  =======  ======  ===  =======  ======
0    -20      65513   7    -13      47910   14   -6       162
1    -19      65475   8    -12      32768   15   -5       60
2    -18      65373   9    -11      17625   16   -4       22
3    -17      65096   10   -10      7812    17   -3       8
4    -16      64356   11   -9       3108    18   -2       3
5    -15      62427   12   -8       1179    19   -1       1
6    -14      57723   13   -7       439     20+  0 to 11  0
===  =======  ======  ===  =======  ======  ===  =======  ======

6.4 Front-end banks
-------------------

The front-end banks are space 1 (group 1, on fe1_clk) and space 2 (group 2, on
fe2_clk). Their registers are listed below. The same access rules apply as in
the core bank, and the counting rules are given in section 3.4.

====  ======  ======  ========================================================  =====
Addr  Name    Access  Fields                                                    Reset
====  ======  ======  ========================================================  =====
0x00  CTRL    RW      [0] enable                                                0
0x01  STATUS  RO      [3:0] sticky error flags (section 3.3), [31:16] error     0
                      count, saturating
0x02  COUNTS  RO      [15:0] occasions handed over, wrapping, [31:16]           0
                      discarded beats, saturating
0x03  CLEAR   WO      writing 1 to [0] clears the flags and both counts of      0
                      this bank, reads 0
====  ======  ======  ========================================================  =====

6.5 Node register
-----------------

Space 3 holds one register. Register 0 is ID, read-only, and reads the block
identifier of the core bank's ``ID`` register (0x524C4D03, 0x524C4D02 in
releases 1.1 to 2.1 and 0x524C4D01 in release 1.0), also while the core is in
reset. Every other register of space 3 is unmapped.

7. Resets
=========

7.1 Reset of one domain
-----------------------

A reset of one clock domain alone has the effects at the ports listed below.
A reset takes effect about two cycles of its domain after the port falls
(three on core_clk) and ends as long after the port rises.

core_rst_n
   Both indication streams show valid low, and any queued or offered word is
   lost. Every core register returns to its reset value, so both groups are
   disabled in ``CTRL`` and every setting of the core bank must be written
   again. Occasions that the core held or that were being handed over are
   not measured. Handovers of a disabled group are acknowledged at once. The
   pilot ports keep the ready rules of section 3.4, and an occasion that
   completes while the core is seen in reset is dropped. Frame strobes are
   not counted during the reset and for 6 core cycles after it. Frame
   counters, period phases, N310, N311, T310 and T312 restart from zero, and
   occasion numbers from 0. Both hold enables and both holds are cleared.
   Ring requests to space 0 end with ERROR. After the reset no indication is
   issued until the group has made a new decision.

fe1_rst_n, fe2_rst_n
   The group's ready is low, and the front-end bank returns to its reset
   values, so the group is disabled in its ``CTRL`` until software sets it.
   The group's occasion held by the core is dropped without a report or a
   decision, and the group's layer-1 filter states are cleared. After the
   reset, beats are discarded up to and including the first beat flagged
   ``last``, because the sender may still hold the rest of a cut occasion.
   While the reset is seen in the core, frame strobes are not counted, the
   held decision is discarded and new decisions are ignored, so no indication
   is issued until the group has made a new decision. The N310 and N311
   counts, T310, T312, the frame counter, the period phase and the occasion
   number carry on, and neither timer advances while no strobes arrive. The
   group's hold enable and hold are kept. Ring requests to that space end
   with ERROR. The other group is not affected.

ring_rst_n
   ``ring_out_valid`` is low, and packets inside the node are lost. After the
   reset the node forwards nothing until ``ring_in_valid`` has been low for
   one cycle. A mailbox access in flight is withdrawn and its result is never
   reported. A write cut this way may or may not take effect, as it was
   written, so a cut ``CLEAR`` write may or may not release a hold. The
   register banks keep their contents, the hold enables and holds among
   them, and pilots and indications go on.

7.2 Minimum reset lengths
-------------------------

Each reset port must be held low for at least the time listed below, with
every clock running. The minima are given in periods of the clocks that the
reset depends on, so that they hold at every clock rate up to those of
section 2.1. The last column gives them at the rates of section 2.1. The
derivation is given in the RLM block specification, section 9.5. A shorter
pulse at a bank's reset can let a ring write take effect after the node
has answered it with ERROR. A shorter ring reset may be missed, or can
let a late answer of a bank end the node's next access or leave the mailbox
busy.

============  =================================================  ============
Reset         Minimum                                            Listed rates
============  =================================================  ============
core_rst_n    the larger of 50 ns and                            50.0 ns
              4 ring_clk periods + 2 core_clk periods
fe1_rst_n     the larger of 50 ns and                            50.0 ns
              4 ring_clk periods + 2 fe1_clk periods
fe2_rst_n     the larger of 50 ns and                            50.0 ns
              4 ring_clk periods + 2 fe2_clk periods
ring_rst_n    the largest of 2 ring_clk periods,                 20.0 ns
              1 ring_clk period + 5 core_clk periods,
              1 ring_clk period + 4 fe1_clk periods and
              1 ring_clk period + 4 fe2_clk periods
============  =================================================  ============

The same lengths hold when resets overlap, and the resets can be released in
any order.

7.3 First access after a reset
------------------------------

No port accepts a transfer while the logic behind it is in reset, and none
accepts one in the first cycle after its reset port rises, because the reset
synchronizer still holds the domain in reset. A beat offered then waits for
ready (section 3.4). Ring bytes that reach the node before its own reset has
ended, or before the first gap after it (section 5.2), are not forwarded, and
such a packet must be sent again. A request to a bank whose domain has just
left reset ends with ERROR until the node has seen the reset end (section
5.3), and is served normally after that. ``indN_ready`` may be high at any
time, and a word is offered only after the core has left reset and the group
has issued one.

8. Concurrent requests
======================

Where two requests meet on one register, queue or resource, the outcome is
listed below. Where the order is free, either outcome may be seen, and a test
must accept both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Both groups' handovers complete in the same core cycle
     - Both become pending with their own deadlines. The earlier deadline is
       granted first, and group 2 on equal deadlines. The other is granted
       when the estimator is free again.
   * - A handover completes while the estimator is busy or granting
     - The occasion waits as pending and takes part in the next grant. A
       running grid is never pre-empted.
   * - A group decision and a frame strobe in the same core cycle
     - The decision is taken first, and the strobe's period boundary
       evaluates it.
   * - Two decisions of one group before a period boundary
     - The newer replaces the older, and only the newer is evaluated. A
       decision of none replaces an older one too, and the boundary then
       issues nothing.
   * - A T310 expiry and an indication at the same strobe
     - The timer step comes first. The expiry clears both counts and stops
       T310, and the indication then counts from zero and may start T310
       again. The words are queued as expiry, indication, start.
   * - The strobe that starts T310
     - It does not decrement the timer.
   * - A T312 start request in the same cycle as a strobe
     - The strobe is processed first. The request starts T312 only if T310
       was running and T312 was not at the start of the cycle, and no T310
       stop or expiry and no T312 expiry happens in the cycle. The strobe
       does not step the new timer, the T312 start word goes behind the
       strobe's events, and its frame field includes the strobe.
   * - T310 and T312 expire on the same strobe
     - Both expiry events are issued, T310's first. Both timers stop and
       both counts are cleared once.
   * - T310 stops after N311 IS indications, or expires, while T312 runs
     - T312 stops with no event of its own.
   * - A T310 or T312 expiry while the group's hold enable is 1
     - The hold is set, and the strobe's indication is not evaluated. The
       expiry words are issued and both counts are cleared, and no IS, OOS
       or T310 start word follows them.
   * - An expiry in the cycle in which a release of that group's hold takes
       effect, the cycle after the bank performs the ``CLEAR`` write
     - The expiry wins. The strobe is not evaluated and the hold is set at
       the end of the cycle. No timer runs while a hold is set, so the hold
       was clear and the release had nothing to release.
   * - A period boundary in the cycle in which a release of that group's set
       hold takes effect
     - The release wins, and the boundary evaluates the held decision.
   * - ``Gn_T310`` written with bit 25 at 0 while the group's hold is set
     - The enable is 0 from the next cycle, as for any write. Indications
       are evaluated from that cycle on, and the hold is cleared at its end,
       so ``Gn_STATUS[3]`` reads 0 from the cycle after it.
   * - A T312 start request while T312 runs, T310 does not run, T312 is
       disabled or the group's hold is set
     - The request is ignored and issues no event. T310 never runs while
       the hold is set.
   * - A T312 start request while the group's front-end reset is seen
     - The request follows the same rule. A started T312 does not advance
       until strobes arrive again.
   * - Events or a report while the stream is not ready
     - They are queued (section 4.3). A full queue drops the new word, sets
       the overflow flag for events and counts the drop for reports.
   * - A report dropped in the cycle in which CLEAR clears the drop count
     - The count becomes 1.
   * - An event dropped in the cycle in which CLEAR clears the overflow flag
     - The flag stays set.
   * - A front-end error, handover or discarded beat in the cycle in which
       the front-end CLEAR takes effect
     - The clear wins, and the event of that cycle is neither flagged nor
       counted.
   * - A ring read of a counter, flag or TIMEBASE that changes in that cycle
     - Order free. The read returns the old or the new value, never a mix.
   * - A ring write to CTRL, a budget, IND, T310 or QLEVEL while the core
       uses it
     - The new value takes effect from the next cycle. A budget applies to
       the next deadline, a T310 setting and the T312 setting and enable to
       the next start, so a running T312 is left as it is, and a lower
       N310, N311 or period to the next indication or strobe. The hold
       enable applies to expiries from the next cycle on.
   * - A ring write to a resource register or the BLER table while its
       group's occasion is measured
     - Order free. That occasion may be measured with the old or the new
       settings. The estimator takes the sequence type, ID, SSB index and m0
       of the group's resources at the occasion's grant, so the whole
       occasion is measured with the settings held then, and a later write
       applies from the next grant. Each resource of that occasion is mapped
       with the old or the new table, and once one resource has taken the
       new table, the later ones do. Software changes these settings with
       the group disabled where it needs a clean switch.
   * - A resource's enable bit changed from 0 to 1, or the group's
       front-end reset seen, while a result of that group is inside the
       mapping pipeline
     - Order free. The result may count before or after the change.
   * - Disabling a group in the core CTRL while its occasion is pending or
       read
     - A pending occasion is acknowledged without a grant. A grid being read
       completes and is reported.
   * - A ``feN_frame_start`` within about 10 ns (an estimate, section 3.5)
       of the end of that group's front-end reset
     - Order free. The strobe may be counted or missed.
   * - A reset of one domain during a pilot beat, a buffer handover in any
       phase, a frame strobe, an indication word or a ring access in any
       phase
     - The outcomes of section 7.1. No transfer is taken by logic in reset,
       and no handshake is left waiting once the reset has been held for its
       minimum length.
   * - A request from a second master while the mailbox holds the first
       master's result
     - The first result is dropped and the second request starts. The
       first master's repeat then starts its access again.
   * - A bank's access completes in the same cycle as the node sees that
       bank's reset
     - The reset wins, and the access ends with ERROR.

