.. ----------------------------------------------------------------------------
.. specification.rst : RLM block specification and floorplan
.. ----------------------------------------------------------------------------

=======================
RLM block specification
=======================

1. Design
=========

The RLM block is the radio link monitor of a dual-connectivity 5G handset
modem. It watches two cell groups at once. Group 1 is the master cell group on
FR1 at 30 kHz subcarrier spacing, and group 2 is the PSCell of the secondary
cell group on FR2 at 120 kHz. For every reference-signal occasion the block
estimates the SINR of each reference resource, maps it to the BLER of a
hypothetical PDCCH and compares that with Qout and Qin (TS 38.133, section
8.1). Per group it issues frame-aligned in-sync and out-of-sync indications and
runs N310, N311 and T310 (TS 38.331, section 5.3.10).

Each group has its own front-end clock, ingest unit and pilot buffer. One SINR
estimator on the core clock is shared by both groups and granted by deadline.
A mapping unit converts each result to dB, filters it and decides per group,
and an indication unit per group reports on a 32-bit valid/ready stream. The
settings arrive on an 8-bit daisy-chained register ring.

The block is implemented in ASAP7 at 1.0 GHz as one flat level, ``rlm_top``,
with eight ``fakeregfile_128x64`` two-clock macros. A flat level is chosen
because the design is small (about 50,000 placed instances) and a partition
boundary would add port budgets and flat timing work without shortening any
run. The ports, registers and stream protocols are specified in the RLM block
interface. Inside the RTL, group index 0 is group 1 and index 1 is group 2.

The sizing parameter is ``LANES`` in ``rlm_pkg``, the number of pilots the
estimator takes per core cycle. Four lanes are planned. After the first
synthesis it is set to the even value from 2 to 6 whose placed instance count
comes nearest 50,000. Odd values are not offered, because a macro word holds
two pilots and an odd lane count would need a realignment buffer.

2. Units
========

The units below are one module each. The instance names are the ones that the
constraints and the floorplan scripts query. Cell counts are first estimates
before scan, clock tree and repair cells, which add about a third.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 34 10

   * - Unit
     - Module and instances
     - Clock
     - Function
     - Cells
   * - FR1 ingest
     - ``rlm_ingest`` as ``u_ingest1``
     - fe1_clk
     - stream intake, order checks, run descriptors, buffer writes
     - 2,000
   * - FR2 ingest
     - ``rlm_ingest`` as ``u_ingest2``
     - fe2_clk
     - as FR1
     - 2,000
   * - Pilot buffers
     - ``rlm_pilot_buffer`` as ``u_buffer1``, ``u_buffer2``
     - both
     - four ``rlm_sram_128x64`` each, read registers, bank rotation
     - 1,500
   * - Arbiter
     - ``rlm_arbiter`` as ``u_arbiter``
     - core_clk
     - handover core side, deadline timebase, one-cycle grant
     - 400
   * - Estimator
     - ``rlm_estimator`` as ``u_estimator``
     - core_clk
     - read sequencer, ``rlm_gold``, ``LANES`` x ``rlm_lane``, accumulators
     - 21,000
   * - Mapping
     - ``rlm_mapper`` as ``u_mapper``
     - core_clk
     - SINR in dB, layer-1 filter, BLER, Qout and Qin, group decision
     - 5,000
   * - Indication
     - ``rlm_indication`` as ``u_indication1``, ``u_indication2``
     - core_clk
     - frame alignment, N310, N311, T310, queues, output stream
     - 2,000
   * - Register ring
     - ``rlm_ring_node`` as ``u_ring``
     - ring_clk
     - ring protocol, one mailbox
     - 1,500
   * - Register banks
     - ``rlm_core_regs`` as ``u_core_regs``, ``rlm_fe_regs`` as
       ``u_fe1_regs``, ``u_fe2_regs``
     - own domain
     - settings, status and counters of each domain
     - 3,500
   * - Infrastructure
     - ``rlm_clock_mux``, ``rlm_reset_sync``, ``rlm_sync``,
       ``rlm_handshake``, ``rlm_clock_gate``
     - all
     - clock muxes, reset and level synchronizers, four-phase handshakes,
       clock gates
     - 600

The sum is about 39,500 cells. Scan replacement, clock trees, timing repair
and hold buffers bring it to the 50,000 placed instances of the requirements.

The handshakes have fixed instance names in ``rlm_top``. ``u_hand1`` and
``u_hand2`` carry the buffer handovers from each front-end domain to the core
(three destination stages). ``u_mb_core``, ``u_mb_fe1`` and ``u_mb_fe2`` carry
the ring mailbox from the ring domain to each register bank.

3. Data flow and memories
=========================

3.1 Pilot intake
----------------

Each front end sends pilots on a 64-bit valid/ready stream. A beat carries two
pilots of 16-bit signed I and Q with its resource, slot and symbol tags and a
``last`` flag. An occasion is at most 512 beats (1,024 pilots) and ends with
the beat flagged ``last``. Pilots arrive resource-major, and within a resource
in slot and symbol order. The stream rules and the protocol errors are given in
the RLM block interface, section 3.

A run is a maximal sequence of beats with equal resource, slot and symbol. The
ingest unit records a run descriptor {first beat, resource, slot, symbol} at
the start of every run, up to 24 per occasion. Six SSB resources of three
symbols need 18. Because a run holds whole beats, every run holds at least two
pilots. On a protocol error the occasion is dropped, and beats are discarded up
to and including the next ``last``.

After its own reset, the ingest unit discards beats up to and including the
first ``last``. A sender that is not reset can still hold the remainder of a
cut occasion, and its first beat would otherwise be stored as beat 0 of a new
occasion and de-scrambled from the wrong sequence index.

The ingest unit also turns each ``feN_frame_start`` pulse into a change of its
``frame_toggle`` register, which the indication unit synchronizes into the core
domain.

3.2 Pilot buffers
-----------------

Each group owns four macros that together hold one occasion. The memories are
listed below.

======================  =====  ==========  ===============================
Memory                  Count  Size        Clocks
======================  =====  ==========  ===============================
``fakeregfile_128x64``  8      128 x 64    write on feN_clk, read on core
======================  =====  ==========  ===============================

The instances are ``u_bufferN/u_bank0`` to ``u_bank3``, each an
``rlm_sram_128x64`` wrapping one macro as ``u_macro``. Beat b is written to
bank b mod 4 at row b div 4. Every write is a whole word, so the write mask is
tied high. Consecutive beats lie in different banks, so ``LANES``/2 beats
(at most three) are read in one core cycle.

The read is registered. The estimator presents ``rd_en`` and the first beat
``rd_beat`` from registers in cycle -1. Bank and row of each beat are decoded
and reach the macro pins in the same cycle, and the macros sample the address
at the next core edge (edge 0). The read data appears about 0.22 ns after that
edge in the macro's typical view (an estimate, since the macro has no other
view) and is captured at edge 1 by read registers placed at the macro pins.
The bank mux then rotates the words so that ``rd_data[64*k +: 64]`` is beat
``rd_beat + k``, and the estimator captures them at edge 2. Beats beyond the
end of the occasion return stale data, which the estimator masks. Only
``LANES`` x 32 bits per group cross the die to the estimator.

3.3 Buffer ownership and handover
---------------------------------

A buffer and its descriptors are owned by one side at a time. When the beat
flagged ``last`` is accepted without error, the ingest unit hands the occasion
to the core through the four-phase handshake ``u_handN`` and holds
``feN_pilot_ready`` low until the acknowledge returns. The core acknowledges
after the estimator has read the grid for the last time. The read port
therefore never addresses a row that the write port can write, and no
read-during-write case exists. Descriptor registers carry no reset, because
the handshake qualifies them and they are held stable while the core owns the
buffer.

Each side's reset level crosses to the other side. After its own reset the
ingest unit holds ready low until the core is out of reset, the handshake is
idle and the core reports that it neither holds nor reads the buffer. The core
takes a handover only on a request that rises after both sides are out of
reset, and it discards a pending or running occasion of a group whose
front-end domain is reset or whose request falls.

The sustained port rate is set by the ingest units. A group cannot fill its
buffer while the core holds it. One occasion of 1,024 pilots takes 1.04 us to
fill on FR1 and 0.69 us on FR2, and the handover, arbitration and 256-cycle
read add about 0.28 us. Both groups together then deliver about 1.8 pilots
per core cycle, well below the four that the estimator takes.

4. Estimator
============

4.1 Arbitration
---------------

The arbiter keeps a 20-bit free-running timebase. When a handover of group g
completes (``dst_start``), the occasion becomes pending with the deadline
timebase + budget[g], where the budget is the group's ``Gn_BUDGET`` setting in
core cycles. When the estimator is idle, the pending group with the earlier
deadline is granted. Deadlines are compared as the signed 20-bit difference,
so the timebase may wrap. On equal deadlines group 2 is granted. The grant is
one registered cycle (a 20-bit compare and a priority select). A grid is never
pre-empted.

When the estimator reports the end of the granted grid (``est_done``), the
arbiter pulses that group's acknowledge and the buffer returns to its ingest
unit. A group that is disabled in ``CTRL`` has its handovers acknowledged at
once, without a grant. If the group's front-end reset is seen or its request
falls while the occasion is pending or active, the occasion is discarded. A
pending occasion is simply cleared. An active one is aborted, so the
estimator stops reading within two cycles and no result or decision of that
grid reaches the mapper. No acknowledge is sent, since the source has already left
the transfer.

4.2 Read sequence
-----------------

On a grant the estimator takes the granted group's descriptors, run count and
beat count, and reads the buffer run by run, ``LANES`` pilots per cycle. A read
never mixes two runs. The last read of a run may be partial, and its unused
lanes are masked. One grid of 1,024 pilots takes 1,024/``LANES`` cycles plus
the pipeline and any stalls for short runs, and it is held to at most 272 core
cycles at four lanes. The estimator can accept the next grant as soon as
its read sequencer is free.

4.3 Gold sequences
------------------

The pilots are QPSK symbols from the pseudo-random sequence of TS 38.211,
section 5.2.1:

* c(n) = (x1(n + 1600) + x2(n + 1600)) mod 2
* x1(0) = 1, x1(1) to x1(30) = 0, x1(n + 31) = (x1(n + 3) + x1(n)) mod 2
* x2(n + 31) = (x2(n + 3) + x2(n + 2) + x2(n + 1) + x2(n)) mod 2, with x2(i)
  equal to bit i of c_init

The unnormalized symbol of sequence index m is
u(m) = (1 - 2c(2m)) + j(1 - 2c(2m + 1)), so that \|u\|^2 = 2. Each resource has a
sequence type, an ID, an SSB index and a start index m0, set in its
``Gn_RESk`` register.

======================  ==============================================  =====================
Sequence type           c_init                                          Pilot j uses m
======================  ==============================================  =====================
CSI-RS (type 0)         (2^10 (14 s + l + 1)(2 ID + 1) + ID) mod 2^31   m0 + j, j counted
                        with s and l the run's slot and symbol tags     within the run
SSB PBCH DMRS (type 1)  2^11 (i + 1)(floor(ID/4) + 1) + 2^6 (i + 1)     m0 + j, j counted
                        + (ID mod 4), with i the SSB index              across the
                                                                        resource's runs
======================  ==============================================  =====================

These follow TS 38.211, sections 7.4.1.5.2 and 7.4.1.4.1. Pilot j is counted
in beat order, pilot 0 of a beat first. The CSI-RS sequence restarts at each
run, while the PBCH DMRS sequence runs on from one run of the resource to the
next. The generator ``rlm_gold`` delivers 2 x ``LANES`` sequence bits per
cycle. The initial state of the next run is prepared during the current run by
a jump ahead of 1600 + 2 m0 steps with constant GF(2) matrices. A run too short
to hide the preparation stalls the read, and the result never depends on run
length.

4.4 De-scrambling and accumulation
----------------------------------

For received pilot y and its symbol u, the de-scrambled pilot is
z = y conj(u). The lanes accumulate four sums per resource, and the counts,
in 48-bit registers:

* total power P, the sum of \|y\|^2 over the resource's pilots (unsigned)
* correlation C, the sum of z_k conj(z_(k+1)) over neighbouring pilots of
  the same run, real and imaginary parts (signed)
* pilot count n and pair count m, where each run adds its pilots less one
  to m

De-scrambling is folded into the correlation, because
z_k conj(z_(k+1)) = y_k conj(y_(k+1)) conj(u_k) u_(k+1) and the last factor is
one of 2, -2, 2j and -2j, which is a swap and a sign change. Power needs no
de-scrambling. The largest power term is 2^31 and the largest correlation part
2^32, so 1,024 pilots reach at most 2^41 and 2^42 and the 48-bit sums keep five
bits of headroom. Since every run holds at least two pilots, m is at least 1
for every resource that appears in an occasion.

Resources complete one after another. After a resource's last read its result
is presented to the mapper for one cycle (``res_valid``), with ``res_last``
marking the last resource of the occasion. The mapper converts one resource
while the next one accumulates.

5. Mapping
==========

5.1 Signal estimate
-------------------

The estimate uses the magnitude of the correlation, which a timing offset
cannot rotate away. For a channel of signal power S per pilot the expected
correlation per pair is 2S, and for noise of power N per pilot E\|C\|^2 = 4 m
N^2. The noise's share is removed before the root, so that a noise-only
resource reads a signal of zero and falls to the floor. The exact definition
per resource is given below, in real arithmetic.

===========================================  ===================================
Quantity                                     Definition
===========================================  ===================================
total power per pilot                        T = P / n
signal power, noise bias removed             S^2 = max(0, \|C\|^2 / (4 m^2) - T^2 / m)
signal                                       S = sqrt(S^2)
noise                                        N = T - S
SINR                                         10 log10(S / N) dB
===========================================  ===================================

5.2 Floor and ceiling
---------------------

The reported SINR lies in [-30, +30] dB. The floor and ceiling apply in this
order:

* P = 0 or S = 0 gives the floor, -30.0 dB, and sets the floor flag.
* N <= 0 or an SINR above 30 dB gives the ceiling, +30.0 dB.
* Any other value is clamped to [-30, +30] dB.

5.3 Fixed-point method
----------------------

The mapper works in the log domain, because a root and a division of 48-bit
values do not fit a 1 ns stage. With A = \|C\|^2 / (4 m^2) and B = T^2 / m, the
signal power is S^2 = A (1 - 2^-d) with d = log2 A - log2 B, and d <= 0 means
S = 0. The steps are:

#. Normalize the correlation parts and the power by their leading one.
#. Square the correlation mantissas and add them.
#. Take log2 of \|C\|^2 and P by table, and subtract log2 m and log2 n, also by
   table, to form log2 A, log2 B and log2 T.
#. Add log2(1 - 2^-d) from a table to log2 A, which gives log2 S^2.
#. Halve it and subtract log2 T, which gives log2 (S/T). A value at or
   above 0 means N <= 0.
#. Look up SINR = 10 log10(r / (1 - r)) with r = S/T in dB by table.

The SINR is a signed Q8.8 value in dB and lies within 0.1 dB of the exact
definition over the whole range. The table sizes and the width of each stage
are chosen for that accuracy within the split of section 6.

5.4 Layer-1 filter
------------------

Each group and resource has a filter state F in signed Q8.8 dB. The first
measurement after the core's reset, after the group's front-end reset or
after the resource's enable bit was set loads F = x. Every later measurement x
updates F = F + ((x - F) >>> k), an arithmetic shift that rounds toward minus
infinity, with k the group's filter setting (0 to 7). The state is held behind
a clock gate.

5.5 BLER and the quality levels
-------------------------------

The BLER table holds 32 points T[i] in Q0.16 at (i - 20) dB, i = 0 to 31. The
BLER of a filtered value F is found as follows:

* F <= -20 dB gives T[0], and F >= 11 dB gives T[31].
* Otherwise idx = floor(F) + 20 and frac = F[7:4], the sixteenths of a dB.
  BLER = T[idx] + (((T[idx+1] - T[idx]) * frac) >>> 4), in signed arithmetic.

A resource is below Qout when its BLER is greater than Qout, and above Qin when
its BLER is less than Qin. With the reset table and levels (BLER 10% and 2%),
these points lie at about -9.7 dB and -8.1 dB. The reset table is a logistic
curve with 50% at -12 dB that software replaces with the hypothetical PDCCH
curve of the device.

5.6 Group decision
------------------

The mapper keeps the latest filtered result and its two flags for every
resource of each group. An occasion may hold only some of the resources,
because resources can have different periods. When the occasion's last
resource has been mapped (``res_last``), the group decision is formed from the
kept results of the enabled resources that have a filter state:

* Out of sync when every such resource is below Qout and at least one exists.
* In sync when any such resource is above Qin.
* In sync wins if both hold, which is impossible while Qin < Qout.
* No decision otherwise.

A resource whose result arrives while it is not enabled is measured and
reported but takes no part in the decision. A resource with zero power counts
with the floor value. The mapper never stalls and takes results in
consecutive cycles. While a group's front-end reset is seen in the core domain
(``clear_group``), the group's filter states are cleared and any partial
occasion of that group is suppressed.

5.7 Measurement reports
-----------------------

For every resource result the mapper forms a report word with the resource,
the two flags, the floor flag, the occasion sequence number of the group and
the filtered SINR. The word format is given in the RLM block interface,
section 4.

6. Decision budget
==================

The requirements allow at most 19 core cycles from the last pilot read to the
group's decision. Cycles are counted from the last read. Cycle 0 is the cycle
right after the clock edge at which the macros sample the grid's last read
address, so ``rd_en`` of that read was high in cycle -1. Only the last resource
of an occasion lies on this path.

The pipeline is split between the estimator and the mapper as shown below. The
split is binding, and each unit plans its own stages within its share.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Cycle
     - Unit
     - Work
   * - -1
     - estimator
     - The last read address and enable leave their registers.
   * - 0
     - buffer
     - The macros sample the address, and ``last_read`` is high.
   * - 1
     - buffer
     - The read registers at the macro pins hold the data, and the bank
       mux rotates it.
   * - 2
     - estimator
     - The lane input registers hold the pilots.
   * - 3 to 7
     - estimator
     - Correlation products with the de-scrambling folded in, 16 x 16
       multiplies in two stages, lane reduction and accumulation. The result
       registers hold the resource result (``res_valid``) in cycle 7 at the
       latest.
   * - 8 to 19
     - mapper
     - At most 12 register stages after ``res_valid`` for the steps of
       section 5.3, the layer-1 filter, BLER lookup and interpolation, the
       Qout and Qin compare and the group decision. ``decision_valid`` is
       high in cycle 19 at the latest.

Each stage closes at 1 ns at the slow corner with margin. That allows about 25
gate levels, a 16 x 16 multiply takes two stages, and no 48-bit carry chain
follows another wide operation in the same stage.

The estimator outputs ``last_read`` with ``last_read_group`` in cycle 0 of each
grid's last read. An assertion in ``rlm_top`` checks in every simulation that
``last_read`` of group g is followed by ``decision_valid[g]`` within 19 cycles,
unless that grid was aborted.

7. Indications
==============

7.1 Frame alignment and period
------------------------------

Each indication unit synchronizes its ingest unit's ``frame_toggle`` with three
stages, delays it by two more cycles so that a change caused by a front-end
reset arrives behind that reset's level, and takes every change as a frame
strobe. During a core reset, and
while the group's front-end reset is seen, the reference is reloaded from the
synchronized toggle without a strobe, so that a reset never creates a false
frame boundary. For six core cycles after either reset the reference keeps
following the toggle, so a frame boundary that arrives in that window is not
counted. A 16-bit frame counter counts the strobes and wraps.

The indication period P is a per-group setting in frames (0 is taken as 1).
It is the larger of the shortest RLM-RS period and 10 ms, or the DRX-based
period. Counting the first strobe after the core reset as strobe 1, strobes P,
2P, 3P and so on are period boundaries. A lower period written while the count
has passed it ends the period at the next strobe.

The newest group decision since the last evaluation is held in one slot, and a
newer decision replaces an older one. At a period boundary the held decision
is evaluated and consumed. Out of sync issues an OOS indication and in sync an
IS indication. No decision, or a held decision of none, issues nothing. No
indication is issued until a decision has been made after the last core reset
or front-end reset of the group. A decision and a frame strobe in the same
cycle are taken decision first.

7.2 N310, N311 and T310
-----------------------

Radio link failure detection follows TS 38.331, section 5.3.10.1. The counters
and the timer react to the indications as follows:

* An OOS indication clears the N311 counter. If T310 is not running, the N310
  counter is incremented, and when it reaches the N310 setting, T310 starts
  with the T310 setting in frames, a T310 start event is issued and the N310
  counter is cleared.
* An IS indication clears the N310 counter. If T310 is running, the N311
  counter is incremented, and when it reaches the N311 setting, T310 stops, a
  T310 stop event is issued and the N311 counter is cleared.
* Every strobe while T310 runs decrements the timer, except the strobe that
  started it. When the timer reaches 0 on a strobe, a T310 expiry event is
  issued, T310 stops and both counters are cleared.

A T310 setting of 0 therefore expires at the next strobe. N310 and N311
settings of 0 are taken as 1, and a count that has reached or passed its
setting acts. Within one strobe the timer step comes first and the
indication second, so an expiry and an indication at the same strobe issue
the expiry, then the indication counted from zero. A front-end reset of the
group leaves the counters and T310 as they are.

7.3 Queues
----------

Mapping never stalls, so the indication unit never back-pressures it. Each
unit has two queues of depth 8 in front of its output stream. The event queue
holds IS, OOS and the three T310 events, and a full event queue drops the new
event and sets a sticky overflow flag. The report queue holds measurement
reports, and a full report queue drops the new report and increments a
saturating 16-bit drop counter. Events are sent ahead of reports. With eight
resources a group produces at most eight reports per occasion, so the report
queue drops only while the stream is held not ready. Indications and T310
events are kept apart from the reports, so that a stalled stream cannot lose
a T310 expiry behind measurement reports.

8. Register ring
================

The ring node ``u_ring`` passes every packet with a fixed latency and answers
requests addressed to its node number in place. It has one mailbox, which
reaches the core bank and the two front-end banks through four-phase
handshakes. A request is answered with RETRY while its access runs, and the
same request repeated later collects the result. An access to a bank whose
domain is in reset, or one cut by such a reset, ends with ERROR and never
returns data. Packet formats, the register map and the access rules are given
in the RLM block interface, sections 5 and 6.

9. Clocks, resets and modes
===========================

9.1 Clocks
----------

The clocks are listed below. The SDC clock names equal the port names.

============  ==========  =========  =============================================
Clock         Frequency   Period     Domain
============  ==========  =========  =============================================
core_clk      1.0 GHz     1.000 ns   estimator, arbiter, mapping, indications,
                                     macro reads, core bank
fe1_clk       491.52 MHz  2.0345 ns  group 1 ingest, macro writes, fe1 bank
fe2_clk       737.28 MHz  1.3563 ns  group 2 ingest, macro writes, fe2 bank
ring_clk      100 MHz     10.0 ns    register ring node
scan_clk      100 MHz     10.0 ns    every flop in shift mode only
============  ==========  =========  =============================================

The functional clocks are mutually asynchronous. Each one enters through an
``rlm_clock_mux`` at its root (``u_core_clk_mux``, ``u_fe1_clk_mux``,
``u_fe2_clk_mux``, ``u_ring_clk_mux``), built from kit cells so that the
constraints can name it, which selects scan_clk when ``test_mode`` is 1.

9.2 Modes
---------

The two timed modes are listed below.

=======  =========  =======  ===========================================
Mode     test_mode  scan_en  Use
=======  =========  =======  ===========================================
func     0          0        normal operation
shift    1          1        scan load and unload on scan_clk
=======  =========  =======  ===========================================

``test_mode`` is static. In shift mode every clock gate is open through its
test enable, which is ``scan_en``.

9.3 Crossings
-------------

Signals cross between domains only through ``rlm_sync``, ``rlm_handshake`` and
``rlm_reset_sync``. Level synchronizers have two stages, and three into
core_clk. The crossings are listed below.

=============================  ==================  =====================================
Crossing                       Wrapper             Qualified data
=============================  ==================  =====================================
buffer handover, per group     ``u_handN``         descriptors, run and beat counts,
                                                   buffer contents
frame strobe, per group        ``rlm_sync``        none (toggle)
ring mailbox, per bank         ``u_mb_*``          address, write flag, write data,
                                                   read data, error flag
reset levels                   ``rlm_handshake``   none
=============================  ==================  =====================================

Qualified data is held stable while the handshake request or acknowledge
covers it, so it is sampled without a synchronizer. Each handshake also passes
each side's reset level and the destination's busy level across.

9.4 Resets
----------

Each domain has an active-low asynchronous reset port and an ``rlm_reset_sync``
that releases it synchronously (``u_core_rst_sync`` with three stages,
``u_fe1_rst_sync``, ``u_fe2_rst_sync`` and ``u_ring_rst_sync`` with two). The
synchronizer samples the port level in its first stage. ASAP7 scan flops have
no reset pin, so every register resets synchronously, and each clock gate ORs
its domain's reset into the enable so that gated registers see the reset.
Descriptor and mailbox data registers carry no reset. Every handshake returns
to idle when either side is reset.

A reset of one domain alone acts as described below. The resulting behaviour
at the ports is given in the RLM block interface, section 7.

core_rst_n
   Every core register returns to its reset value, the core bank settings
   included, so both groups are disabled until software writes ``CTRL``
   again. Pending and active occasions, filter states, held decisions,
   counters, T310 and both queues are cleared, and the indication streams
   show no valid word. Each ingest unit sees the core reset and withdraws a
   handover request in flight. It goes on taking beats, and drops an
   occasion that completes while the core is in reset. A ring access to the
   core bank ends with ERROR.

fe1_rst_n, fe2_rst_n
   The ingest unit and the front-end bank of that group return to their reset
   values, so the group's ``CTRL.enable`` is 0 until software sets it. The
   core side discards the group's pending occasion, or aborts the grid being
   read, and sends no acknowledge. The mapper clears the group's filter states.
   The indication unit reloads its frame reference without a strobe and issues
   no indication until a new decision has been made. After the reset the
   ingest unit discards the rest of a cut occasion (section 3.1). The other
   group is not affected. A ring access to that bank ends with ERROR.

ring_rst_n
   The ring node and its mailbox return to idle, and packets inside the node
   are lost. A mailbox access in flight is withdrawn. A write that the bank
   had already started completes, and its result is not reported. The
   register banks keep their contents, and measurement and indications go on.

9.5 Minimum reset lengths
-------------------------

A reset must reach its own domain and be seen by every other domain that
watches it, or a handshake can be left waiting for a partner that has
forgotten the transfer. The watchers are listed below.

=============  ===========================================================
Reset          Seen by
=============  ===========================================================
core_rst_n     fe1 and fe2 ingest through ``u_hand1`` and ``u_hand2``, ring
               node through ``u_mb_core``
fe1_rst_n      core (arbiter, mapper, indication) through ``u_hand1``, ring
               node through ``u_mb_fe1``
fe2_rst_n      core through ``u_hand2``, ring node through ``u_mb_fe2``
ring_rst_n     core, fe1 and fe2 banks through ``u_mb_core``, ``u_mb_fe1``
               and ``u_mb_fe2``
=============  ===========================================================

The port pulse of width W is sampled by the first stage of the domain's reset
synchronizer with period T. The sampling edge at each end of the pulse can
fall inside the transition, so the domain's reset level ``rst`` lasts at
least W - 2T. A watcher with period Tw sees that level only if it is high for
at least one of its periods plus the setup and hold window of its first
stage, for which 0.2 ns is allowed. So W >= 2T + Tw + 0.2 ns, with Tw the
slowest watcher. The synchronizer depths set the latency of the reset, not
its length, because a level captured by the first stage always reaches the
last. Every register clears on the first edge at which its domain's reset is
high, so no pipeline needs a longer pulse.

============  ========  ===============  =============  =========
Reset         T (ns)    Slowest watcher  2T + Tw + 0.2  Minimum
============  ========  ===============  =============  =========
core_rst_n    1.0       ring_clk, 10.0   12.2           13 ns
fe1_rst_n     2.0345    ring_clk, 10.0   14.3           15 ns
fe2_rst_n     1.3563    ring_clk, 10.0   12.9           13 ns
ring_rst_n    10.0      fe1_clk, 2.0345  22.2           23 ns
============  ========  ===============  =============  =========

The minimum holds for each reset alone and for any overlap of resets. The
resets can be released in any order, because every handshake waits until both
of its sides are out of reset.

10. Floorplan
=============

10.1 Outline
------------

The outline is a 1.6:1 rectangle, wider than tall, with a margin of 2.16 um
(eight rows) between the die edge and the core. The floorplan script computes
the core from the synthesized netlist so that cells and macros fill 52% of it
at the start, and solves (1.6 h - 2 m)(h - 2 m) = core area for the die height
h with the margin m. With the first estimate of 39,500 cells at about 0.1 um2
(3,950 um2) and eight macros of 8.36 x 33.6 um (2,247 um2), the derivation
gives the figures below.

=====================================  ==========================
Quantity                               Value
=====================================  ==========================
cell and macro area                    6,197 um2
core area at 52%                       11,918 um2
die                                    143.7 x 89.8 um
core                                   139.4 x 85.5 um
=====================================  ==========================

These are estimates until the first netlist sets the cell area. Scan flops,
clock trees and repair add about a third of the cell area after the outline
is fixed, which takes the final utilization to about 60 to 65%.

10.2 Macros
-----------

Each group's four macros form a block of two columns of two, 67.2 um tall and
26.7 um wide (two macros of 8.36 um and a shared channel of 10 um). The
macros' pins all lie on one edge, so the west column of each pair is mirrored
and both columns face the channel. The channel holds the write-side registers,
the 256 read registers of the group (about 93 um2 as scan flops) and the hold
buffers at the macro inputs, well under half of its 672 um2. Group 1's block
is flush with the west core edge and group 2's with the east core edge, each
centred vertically with about 9 um above and below it. The pilot bus crosses the outer column on M5 and M6, above
the macros' M1 to M4 obstructions, into its group's channel, where the input
registers and the ingest logic sit. The estimator lanes fill the 86 um between
the blocks. The mapping unit, arbiter, indication units, ring node and core
bank sit along the south edge near their pins.

10.3 Pins
---------

The pins are placed by interface as listed below. The north edge has no pins.

=====  =====  ======  ==========================================================
Edge   Layer  Pins    Signals
=====  =====  ======  ==========================================================
west   M4     84      ``fe1_pilot_*`` (81), ``fe1_frame_start``, fe1_clk,
                      fe1_rst_n
east   M4     84      ``fe2_pilot_*`` (81), ``fe2_frame_start``, fe2_clk,
                      fe2_rst_n
south  M5     109     ``ind1_*``, ``ind2_*`` (68), ``ring_*`` (18), scan
                      ports (19), core_clk, core_rst_n, ring_clk, ring_rst_n
north         0
=====  =====  ======  ==========================================================

The west and east edges have about 1,800 M4 tracks at the 0.048 um pitch, so
84 pins use one track in 21. The south edge has about 2,900 M5 tracks for 109
pins. Pin density is therefore no constraint, and the pins are spread along
the middle of each edge in the order of the pin order file.

10.4 M7 bands
-------------

The top keeps one third of the M7 tracks for front-end buses that cross the
block from north to south. Two vertical bands, each one sixth of the core
width (23.2 um, about 360 tracks at the 0.064 um M7 pitch), are centred over
the macro blocks and run the full height of the die. They are M7 routing
blockages for the block's signal wires and for its power via stacks alike,
and together hold about 730 of the 2,180 M7 tracks over the core.
M1 to M6 route freely inside them, and the block routes M7 outside them. No
pin lies under a band on the north or south edge.

10.5 Power grid and IR drop
---------------------------

The grid has M1 and M2 rails on every row, M5 and M6 straps over the whole core
and the macros, via stacks through M7 outside the bands, and an M8 and M9
mesh. The block's supply pins VDD and VSS are the M9 straps. The macros'
supply pins are M4 bars, which the M5 straps cross and connect. The layers are
listed below, with one VDD and one VSS strap in each pitch.

=====  ===========  =========  =========  ==================================
Layer  Direction    Width      Pitch      Use
=====  ===========  =========  =========  ==================================
M1     horizontal   0.018 um   0.54 um    rails on the cell rows
M2     horizontal   0.018 um   0.54 um    rails on the cell rows
M5     vertical     0.12 um    5.4 um     straps, also over the macros
M6     horizontal   0.288 um   5.4 um     straps
M7     vertical     0.544 um   10.8 um    straps, cut inside the bands
M8     horizontal   1.6 um     21.6 um    mesh
M9     vertical     1.6 um     21.6 um    mesh and supply pins
=====  ===========  =========  =========  ==================================

Static IR drop is at most 3% per rail at the typical corner, 21 mV of 0.70 V,
measured from the M9 pins with 2.5 mW for each macro. The budget was split
using the first power estimate below.

==============================  =========  ==================================
Part of the path                Share      Estimate
==============================  =========  ==================================
M1 and M2 rails between straps  1 mV       0.1 mV
M5 and M6 across a band         6 mV       4.4 mV
via stacks, M7, M8 and M9       14 mV      set by the M9 mesh and the top
==============================  =========  ==================================

The rail estimate takes 15 mW of standard-cell power spread over the
9,700 um2 outside the macros (1.2 uA per um of VDD rail) and rails of 5.4 um
between VDD straps. The macro blocks lie under the bands, where no via stack
reaches M5, so their 10 mW per block is fed sideways along the M6 straps. A
block covers about 12 VDD straps of 0.288 um at a 5.4 um pitch, each carrying
1.15 mA over 30 ohm across the band. Fed from both sides of the band, the
drop is I R / 8 = 4.4 mV. Fed from the inner side only, it is up to
I R / 2 = 17 mV, most of the budget, less what the macros' own M4 bars carry
(ignored here). The floorplan therefore keeps a column of M7 via stacks
between each band and the core edge, or the sign-off IR check must show the
one-sided feed within the budget. The cell power is replaced by the
workload's figure once the netlist exists.

11. Clock trees and scan
========================

Each functional tree is built from its own root and held to 350 ps insertion
delay and 80 ps skew at every corner. The core tree spans the die, the fe1 and
fe2 trees their own halves of the die, and the ring tree the south centre.

The macros' clock pins are taken off the tree builder's macro tree and hung on
the register tree of their port's domain (``wclk`` on feN_clk, ``rclk`` on
core_clk), where they count inside the 80 ps window. Each macro shares its
leaf buffer with the registers that drive its inputs, so fast-corner hold at
the macro pins rests on one leaf. That needs at most about two hold buffers
per input, on 576 write inputs (eight macros of 64 data, seven address and
one enable) and 64 read inputs.

In shift mode scan_clk reaches the four clock muxes over a matched
distribution, and the four trees are balanced to within 80 ps of each other.
The scan flops are swapped in after the floorplan. Eight chains are stitched by
location after the first global placement, balanced to one flop and ordered by
domain, with a lockup latch at each change of domain. No chain ends on the
first stage of a synchronizer. ASAP7's scan flop has only an inverted output,
so the data inverts at each flop along a chain.

In shift mode the functional crossings become paths between trees on one
clock. Their hold checks are removed by exceptions that list the crossing
registers only, because with ``scan_en`` at 1 no functional D input is
captured.

12. Budgets
===========

The timing targets are listed below. Port budgets are given in the RLM block
interface, section 2.

==================================  ==============================================
Target                              Value
==================================  ==============================================
setup                               SS, 0.63 V, 100 C, 5% OCV
hold                                SS, TT and FF, both modes
clock uncertainty                   setup 3% of each period, hold 10 ps
macro derate                        10% (typical view only)
skew per functional domain          80 ps
insertion delay                     350 ps
hold buffers                        under 8% of standard-cell area
SLVT cells                          at most 32% of cells, LVT unrestricted
flops, clock gates, clock buffers   LVT
starting utilization                52%, outline 1.6:1
==================================  ==============================================

Long paths are fixed in the RTL until placed slack at SS is within 5% of the
period.

13. Verification
================

The reference model and the self-checking testbench are written from this
specification, independently of the RTL. The bench configures the
block only through the register ring, compares measurement reports with the
model within 0.25 dB, and compares decisions and indications exactly. A
resource whose model SINR lies within 0.3 dB of a BLER threshold crossing may
take either decision. Its runs are selected by ``+test=NAME`` and are listed
below.

================  ==============================================================
Run               Coverage
================  ==============================================================
workload          sustained traffic on both groups, estimator cycles per grid
                  (``FIGURE grid_cycles``), activity for power
traffic           sliding frame offsets, both handovers in one cycle, CSI-RS
                  with nonzero m0, SSB resources, timing offset, unequal periods
errors            each protocol error and the next occasion
stall             indication streams held not ready, drops and overflow
reset_core        core reset alone in mid-traffic, first access after it
reset_fe          front-end resets alone, in each handover phase and mid-run
reset_ring        ring reset alone, in each phase of a mailbox access
reset_min         every reset at its minimum length, alone and together, started
                  in each cycle of a transfer
reset_random      resets from a random start state
ring              reset values, every register, errors, RETRY, framing error
review            indication period, -12 dB, high SINR, zero power
noise             noise-only resources that must give out of sync
================  ==============================================================

The workload measures the estimator time per grid from the ports. It holds
one group's ``last`` beat until the other group's ready has fallen, then
releases it, and takes the spacing of the two groups' measurement reports.

14. Sign-off
============

The level ``rlm_top`` is signed off by ``signoff/rlm_top.toml``, which includes
the locked limits in ``signoff/rlm_top.limits.toml``. The project's own
scripts measure what the sign-off command does not: skew and insertion delay
per domain, hold buffer area, SLVT share, starting utilization, pin edges, M7
bands, chain balance, a shift simulation through every chain, and a
four-state simulation in which no control output is unknown after reset.
