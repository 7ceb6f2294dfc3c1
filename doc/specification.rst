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
runs N310, N311 and T310 (TS 38.331, section 5.3.10). From release 1.1 each
group also runs T312, which software starts when it triggers a measurement
report while T310 runs (TS 38.331, section 5.5.4.1).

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
constraints and the floorplan scripts query. The cell counts are first
estimates, made before synthesis and without scan, clock tree and repair
cells, which were expected to add about a third.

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

The sum is about 39,500 cells. The plan counted on scan replacement, clock
trees, timing repair and hold buffers to bring it to the 50,000 placed
instances of the requirements. In run 7 the block synthesized to 50,540 cells,
and the layout added 15% to 57,976 placed cells.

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

The ingest unit registers each beat before it checks the tags, and the buffer
is written from that register one cycle after the beat is taken. A beat that
fails a tag check is still written, and its occasion is dropped. The 513th
beat is not written, because its row would wrap onto beat 0.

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

In the low-power build each macro clock passes a clock gate that its port's
enable opens, and the macros behave at their pins as described here
(section 17).

3.3 Buffer ownership and handover
---------------------------------

A buffer and its descriptors are owned by one side at a time. When the beat
flagged ``last`` is accepted without error, the ingest unit hands the occasion
to the core through the four-phase handshake ``u_handN`` and holds
``feN_pilot_ready`` low until the acknowledge returns. The core acknowledges
once the estimator has read the grid for the last time (``est_done``). The
read port therefore never addresses a row that the write port can write, and
no read-during-write case exists.

Descriptor registers carry no reset, because the handshake qualifies them and
they are held stable while the core owns the buffer. Their clock gates take no
reset either, so that a front-end reset leaves the descriptors intact while
the core may still read them until it sees that reset.

Each side's reset level crosses to the other side. After its own reset the
ingest unit holds ready low until the core is out of reset, the handshake is
idle and the core reports that it neither holds nor reads the buffer. The core
takes a handover only on a request that rises after both sides are out of
reset, and it discards a pending or running occasion of a group whose
front-end domain is reset or whose request falls. An occasion completed while
the ingest unit sees the core in reset is dropped without a handover, because
the handshake would cancel it in any case.

The sustained port rate is set by the ingest units. A group cannot fill its
buffer while the core holds it. One occasion of 1,024 pilots takes 1.04 us to
fill on FR1 and 0.69 us on FR2, and the handover, arbitration and 256-cycle
read add about 0.27 us. That figure is an estimate, because the handshake
takes a varying number of cycles of two asynchronous clocks. Each group then
delivers 1,024 pilots every 1.31 us on FR1 or every 0.96 us on FR2, together
about 1.85 pilots per core cycle, well below the four that the estimator
takes.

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
unit. A group that is disabled in ``CTRL`` has its handovers, and an occasion
already pending, acknowledged without a grant. A grid that is already being
read when its group is disabled is finished and reported.

If the group's front-end reset is seen or its request falls while the
occasion is pending or active, the occasion is discarded and no acknowledge is
sent, since the source has already left the transfer. A pending occasion is
simply cleared. An active one is aborted (``abort[g]``), which can coincide
with that group's grant. An abort cancels only the group's latest grid. It
suppresses ``res_valid``, ``est_done`` and ``last_read`` of that grid from
the abort's own cycle on, and the read sequencer stops within two cycles, so
no result or decision of the grid reaches the mapper.

4.2 Read sequence
-----------------

On a grant the estimator takes the granted group's descriptors, run count and
beat count, and the sequence type, ID, SSB index and m0 of the group's eight
resources, and reads the buffer run by run, ``LANES`` pilots (``LANES``/2
beats) per read. A read never mixes two runs. The last read of a run may be
partial, and its unused lanes are zeroed, which also zeroes their pairs. A run
with a beat count that is not a multiple of ``LANES``/2 therefore wastes part
of its last read. From an idle estimator the first read follows the grant by
9 cycles.

The estimator reports idle (``est_idle``) once the grid's last run has been
fetched and no grant is arriving. The next grid can therefore be granted while
that last run is still read, and its first run is fetched and its Gold state
prepared behind it, so consecutive grids follow each other without a gap when
the last run is long enough. The grid times below were measured on the
estimator's unit testbench (``tb/unit/rlm_estimator_grid_tb.sv``, run by
``tests/run_units.sh``) with back-to-back grids of 1,024 pilots in 16 runs of
32 beats. The testbench grants one cycle after ``est_idle``, as the arbiter
does, alternates the two groups and returns the read data two cycles after
``rd_en``. Lane counts other than four are built from a copy of the package.
The figure is the mean of the nine intervals between the ``est_done`` pulses
of the last ten of twelve grids, and the testbench fails when it exceeds the
value in the table.

=====  ==============  =====================  =====================
Lanes  Reads per run   Cycles per grid        Pilots per cycle
=====  ==============  =====================  =====================
2      32              512                    2.00
4      16              256                    4.00
6      11              176                    5.82
=====  ==============  =====================  =====================

Every grid interval equalled the mean, so the reads follow each other without
a gap, and the first read followed the grant by 9 cycles at each lane count.
At six lanes a run of 32 beats takes 11 reads, the last of them partial.
Shorter runs can add stalls (section 4.3). The testbench's sustained workload
measures the same figure at the ports (``FIGURE grid_cycles``, 256 at four
lanes).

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
``Gn_RESk`` register. Every run of a grid is prepared from the copy of these
settings taken at the grant (section 4.2), so a ring write to a resource
register while the grid is read applies from the next grant. A grant comes
only after the last run of the previous grid has been fetched, so that run
keeps the settings of its own grid.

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
next.

The generator ``rlm_gold`` holds a 31-bit window of each of x1 and x2 and
delivers 2 x ``LANES`` sequence bits per read as the XOR of the two windows.
After each read both windows advance by four bits for every beat read.

A CSI-RS run, and the first run of a PBCH DMRS resource, needs a new start
state. It is prepared while the run before it is read, by a jump ahead of
K = 1600 + 2 m0 steps. The preparation computes R = z^K mod p(z) in GF(2)
for the x1 and the x2 polynomial by square-and-multiply, two exponent bits
per cycle. Constant functions derive the squaring and reduction steps from the
polynomials. Since x(n + K + i) is the sum over k of R[k] x(n + k + i), a
31 x 31 AND and XOR product of R with the first 61 bits of the start sequence
gives the jumped window. The x1 start window is fixed, and the x2 start window
is c_init, which is computed alongside. The six cycles of a preparation are
listed below.

=====  ======================================================================
Cycle  Work
=====  ======================================================================
1      operands registered: K (13 bits), the c_init factors
2      z^(K[12:8]) reduced, then square-and-multiply for K[7:6], c_init
       partial products
3      square-and-multiply for K[5:4], c_init product sums
4      square-and-multiply for K[3:2], c_init registered
5      square-and-multiply for K[1:0]
6      jump product of both windows, new state ready for the next cycle
=====  ======================================================================

A later PBCH DMRS run of the same resource continues the running windows and
needs no preparation. A run that needs a preparation is read without a stall
when the run before it takes at least 8 reads (16 beats at four lanes). A PBCH
DMRS continuation run needs at least 2 reads in the run before it, the time to
fetch its descriptor. After a shorter run the read waits until the new state
is ready, so the result never depends on run length.

4.4 De-scrambling and accumulation
----------------------------------

For received pilot y and its symbol u, the de-scrambled pilot is
z = y conj(u). The lanes accumulate three sums per resource in 48-bit
registers, and two 11-bit counts:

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
cannot rotate away. Each pair term z_k conj(z_(k+1)) has a mean of
magnitude 2S, where S is the signal power per pilot. The mean square per pair, Q = \|C\|^2 / (4 m^2), is therefore S^2 plus
a noise share of (T^2 - S^2)/m, where T is the total power per pilot. The
signal power is taken from Q with that share removed, which gives the
unbiased form below. The definition per resource is given in real
arithmetic.

===========================================  ======================================
Quantity                                     Definition
===========================================  ======================================
total power per pilot                        T = P / n
mean square correlation per pair             Q = \|C\|^2 / (4 m^2)
signal power squared, unbiased               S^2 = max(0, (m Q - T^2) / (m - 1))
signal power per pilot                       S = sqrt(S^2)
noise power per pilot                        N = T - S
SINR                                         10 log10(S / N) dB
===========================================  ======================================

Noise alone gives S^2 = 0 on average, and a clean signal gives S^2 = T^2. A
noise-only resource therefore falls to the floor instead of reading about
-9 dB (48 pilots), which would lie above Qout. The -9 dB is a hand estimate
for the replaced formula (RLM block design review, finding R1). A clean
resource reaches the ceiling instead of being held near an SINR of 2m, which
is where the simpler correction Q - T^2/m caps it.

5.2 Floor and ceiling
---------------------

The reported SINR lies in [-30, +30] dB. The floor and ceiling apply in this
order:

* P = 0, n = 0, m < 2 or S^2 = 0 gives the floor, -30.0 dB. The first three
  set the floor flag. S^2 = 0 sets it where the windows of section 5.3 give
  E <= 0, which they can fail to do. Two pairs are the least that the
  division by m - 1 allows, so a resource of one run of one beat always
  reads the floor.
* N <= 0 or an SINR above 30 dB gives the ceiling, +30.0 dB.
* Any other value is clamped to [-30, +30] dB. A value clamped at -30 dB does
  not set the floor flag, unless the windows of section 5.3 round E to zero
  or below, which can happen only for an SINR below -30 dB.

5.3 Fixed-point method
----------------------

The mapper removes the root and the division by forming three integer terms
whose ratios give the SINR, and takes them into dB. With X = n \|C\|
(X_re and X_im for the two parts) and Y = m P, the terms below share the
factor 4 m (m - 1) n^2.

======  ===================================================  ==============
Term    Integer form                                         Proportional
======  ===================================================  ==============
E       X^2 - 4 Y P = n^2 \|C\|^2 - 4 m P^2                  S^2
F       4 Y^2 - 4 Y P = 4 m (m - 1) P^2                      T^2
D       4 Y^2 - X^2 = F - E                                  T^2 - S^2
======  ===================================================  ==============

Since S / (T - S) = (S T + S^2) / (T^2 - S^2), the SINR is
(sqrt(E F) + E) / D. In dB it is base + 10 log10(1 + 10^(-g/10)), with
base = (dB E + dB F)/2 - dB D and gap g = (dB F - dB E)/2. E <= 0 gives the
floor and D <= 0 the ceiling. The steps are:

#. X_re, X_im and Y are formed as 59-bit products of an 11-bit count and a
   48-bit sum. A negative part enters as n (~C) + n, which keeps the negation
   inside the multiplier.
#. One leading-one count over X_re, X_im and Y sets a common shift, which
   takes X_re, X_im, Y and P into 26-bit windows. The shift is the same for
   all four values, so it drops out of the SINR.
#. X^2 and 4 Y P are exact products of the windows, because near the floor
   (m = 2) the two terms of E agree in up to 20 leading bits. 4 Y^2 takes the
   upper 18 bits of the Y window, because near the ceiling the terms of D
   agree in about 9 bits. Windows narrower than 26 bits are estimated to
   miss 0.5 dB at -30 dB with m = 2, a figure from the design exploration
   that no testbench in the repository repeats.
#. E, F and D are formed in 64 bits. Their leading ones give the octaves, and
   the seven bits below each leading one index a 128-entry table of the
   mantissa in dB (Q.10).
#. base and g are summed in Q.16 dB. The correction 10 log10(1 + 10^(-g/10))
   comes from a 512-row table in steps of 1/32 dB up to 8 dB and 1/4 dB up
   to 64 dB, and its last row serves every larger gap.
#. The sum is rounded to nearest in signed Q8.8 and clamped.

The SINR must lie within 0.1 dB of the exact definition inside [-20, +11] dB,
the span of the BLER table, and within 0.5 dB elsewhere in [-30, +30] dB. The
mapping unit's testbench (``tb/unit/rlm_mapper_sweep_tb.sv``, run by
``tests/run_units.sh``) compares 2,350,000 results with the exact definition
of sections 5.1 and 5.2, computed in real arithmetic. The results cover noise
only, signals with a timing offset, m <= 8 near the floor and the ceiling, n
and m chosen independently, and random sums and counts. The worst errors are
listed below.

=======================  ==========  ===========  ======
Range                    Results     Worst error  Limit
=======================  ==========  ===========  ======
[-20, +11] dB            691,258     0.040 dB     0.1 dB
Rest of [-30, +30] dB    1,658,742   0.182 dB     0.5 dB
=======================  ==========  ===========  ======

The worst error outside the span occurs at m = 2 near -30 dB (n = 4, exact
-29.585 dB, mapped -29.402 dB). The testbench fails when either limit is
exceeded. With four entries of the mantissa table raised by 0.25 dB
(``tests/run_units.sh --damage-db-table``, which CI also runs) it fails with
0.281 dB inside the span. The tables are generated by
``scripts/gen_mapper_tables.tcl``.

5.4 Layer-1 filter
------------------

Each group and resource has a filter state F in signed Q8.8 dB. The first
measurement after the core's reset, after the group's front-end reset or after
the resource's enable bit changed from 0 to 1 loads F = x. A write that leaves
the enable bit at 1 does not restart the filter. Every later measurement x
updates F = F + ((x - F) >>> k), an arithmetic shift that rounds toward minus
infinity, with k the group's filter setting (0 to 7). The state is held behind
a clock gate.

The filter setting decides whether a dead link is reliably declared out of
sync. On a noise-only resource of 48 pilots, the estimate itself scatters.
With k = 2, about 99.7% of the group decisions were out of sync and none were
in sync. With k = 0, about 16% of single decisions were in sync. Both rates
are estimates from an earlier unit testbench of the mapping unit that was not
kept, and the mapping unit's testbench of section 5.3 does not measure them.
Out of sync on a noise-only link therefore needs k >= 2 or an N310 setting
above 1.

5.5 BLER and the quality levels
-------------------------------

The BLER table holds 32 points T[i] in Q0.16 at (i - 20) dB, i = 0 to 31. The
BLER of a filtered value F is found as follows:

* F <= -20 dB gives T[0], and F >= 11 dB gives T[31].
* Otherwise idx = floor(F) + 20 and frac = F[7:4], the sixteenths of a dB.
  BLER = T[idx] + (((T[idx+1] - T[idx]) * frac) >>> 4), in signed arithmetic.

A resource is below Qout when its BLER is greater than Qout, and above Qin when
its BLER is less than Qin. With the reset table and levels (BLER 10% and 2%,
6554 and 1311 in Q0.16), these points lie at about -9.7 dB and -8.1 dB.
Interpolated between the points of the reset table (RLM block interface,
section 6.3), they are -10 + (7812 - 6554) / (7812 - 3108) = -9.73 dB and
-9 + (3108 - 1311) / (3108 - 1179) = -8.07 dB. The reset table is a logistic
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
* A decision of none otherwise.

A resource whose result arrives while it is not enabled is measured and
reported but takes no part in the decision. The last resource of the occasion
counts with the flags of its new result. A resource with zero power counts
with the floor value. The mapper never stalls and takes results in consecutive
cycles. Changing a resource's enable bit from 0 to 1 clears its kept flags and
restarts its filter at its next measurement (section 5.4). A write that leaves
it at 1 does neither. While a group's front-end reset is seen in the core
domain (``clear_group``), the group's filter states and flags are cleared and
the group's results in the pipeline are dropped, so a partial occasion of that
group gives no decision.

5.7 Measurement reports
-----------------------

For every resource result the mapper forms a report word with the resource,
the two flags, the floor flag of this measurement, the occasion sequence
number of the group and the filtered SINR. The occasion number is the number
of the group's occasions mapped before this one, mod 64, from 0 after the
core reset, where an occasion counts as mapped once its last resource has
been mapped. Every report of one occasion therefore carries the same number.
A front-end reset does not restart it. The word format is given in the
RLM block interface, section 4.

6. Decision budget
==================

The requirements allow at most 19 core cycles from the last pilot read to the
group's decision. Cycles are counted from the last read. Cycle 0 is the cycle
right after the clock edge at which the macros sample the grid's last read
address, so ``rd_en`` of that read was high in cycle -1. Only the last
resource of an occasion lies on this path.

The pipeline as built is listed below, one core cycle a row. For each cycle
the table gives what the registers hold and the logic that runs between them
and the next edge. L is ``LANES``.

.. list-table::
   :header-rows: 1
   :widths: 8 12 38 42

   * - Cycle
     - Unit
     - Registers hold
     - Logic in the cycle
   * - -1
     - estimator
     - ``rd_en``, ``rd_beat`` (9 b), read tag, Gold windows x1 and x2
       (31 b each)
     - bank and row decode to the macro pins, 2L sequence bits as x1 XOR x2
   * - 0
     - buffer
     - address-stage tag and sequence bits, ``last_read`` high, the macros
       sample the address at the edge that starts the cycle
     - macro read, data valid about 0.22 ns after the edge
   * - 1
     - buffer
     - read registers at the macro pins, data-stage tag
     - bank rotation, group select of L x 32 b, lane mask
   * - 2
     - estimator
     - lane inputs L x (32 b + 2 b), previous pilot (34 b), ``est_done``
     - six sums of two 16 x 8 products per lane (26 b), pair rotation decode
   * - 3
     - estimator
     - L x (6 x 26 b + 3 b)
     - join of the halves (34 b add), doubling, re and im swap, one's
       complement
   * - 4
     - estimator
     - L x (power 32 b, correlation re and im 34 b, 2 negate flags)
     - lane sum of L terms plus the negate count (37 b)
   * - 5
     - estimator
     - sums 3 x 37 b
     - 48-bit accumulate, loaded at a resource's first read, pilot and pair
       counts
   * - 6
     - estimator, mapper
     - accumulators 3 x 48 b, counts 2 x 11 b, ``res_valid``
     - X_re, X_im = n \|C\| and Y = m P (11 x 48 to 59 b), zero and m < 2
       flags
   * - 7
     - mapper
     - X_re, X_im, Y (59 b), P (48 b)
     - one leading-one count over X_re, X_im and Y, 26-bit windows of X_re,
       X_im, Y and P
   * - 8
     - mapper
     - four windows of 26 b
     - partial products: 13 x 13 squares and cross terms, Y P in 26 x 13
       halves, total square 18 x 9
   * - 9
     - mapper
     - partial products
     - E = X^2 - 4 Y P, F = 4 Y^2 - 4 Y P, D = 4 Y^2 - X^2 (64 b)
   * - 10
     - mapper
     - E, F, D (64 b)
     - leading ones, 7-bit fractions, octave differences, floor and ceiling
       flags
   * - 11
     - mapper
     - fractions 3 x 7 b, octaves, flags
     - three 128-entry dB tables (Q.10), base and gap (Q.16)
   * - 12
     - mapper
     - base, gap (26 b)
     - correction table on the gap, sum, rounding to Q8.8, clamp to
       [-30, +30] dB
   * - 13
     - mapper
     - SINR (Q8.8), floor flag
     - layer-1 filter read-modify-write
   * - 14
     - mapper
     - filter state, filtered SINR
     - BLER points T[i] and T[i+1] from even and odd 16:1 selects
   * - 15
     - mapper
     - T[i], T[i+1], fraction f
     - interpolation (T[i] (16 - f) + T[i+1] f) >> 4, equal to the formula
       of section 5.5
   * - 16
     - mapper
     - BLER (16 b)
     - compare with Qout and Qin, resource flags, group decision
   * - 17
     - mapper
     - ``decision_valid``, ``decision_oos``, ``decision_is``,
       ``report_valid``, ``report_data``
     -
   * - 18, 19
     -
     - spare
     -

The estimator's share ends with ``res_valid`` in cycle 6, one cycle inside its
limit of cycle 7, and the mapper takes 11 stages of its 12. The decision is
registered in cycle 17, which leaves two cycles of margin. Each stage closes
at 1 ns at the slow corner, and the worst setup slack at SS in run 7 was
+25.2 ps. A stage allows about 25 gate levels, an estimate that takes about
35 ps per gate at SS and about 0.13 ns for the register's clock-to-output and
setup times and the 30 ps clock uncertainty. No 48-bit carry chain follows
another wide operation in the same stage.

The estimator outputs ``last_read`` with ``last_read_group`` in cycle 0 of each
grid's last read. An assertion in ``rlm_top`` checks in every simulation that
``last_read`` of group g is followed by ``decision_valid[g]`` within 19 cycles,
unless that grid was aborted or the group's front-end reset was seen.

7. Indications
==============

7.1 Frame alignment and period
------------------------------

Each indication unit synchronizes its ingest unit's ``frame_toggle`` with three
stages and delays it by two more cycles, so that a change caused by a
front-end reset arrives behind that reset's level. Every change of the delayed
toggle is a frame strobe, about five core cycles after the front-end edge that
took the pulse. Strobes are not counted while the core is in reset or the
group's front-end reset is seen, nor for 6 core cycles after either ends.
During that time the reference follows the toggle, so a reset never creates a
false frame boundary, and a ``feN_frame_start`` within about 10 ns of the end
of a front-end reset may be missed. A 16-bit frame counter counts the strobes
and wraps.

The 10 ns is an estimate for fe1_clk. The front-end reset's own two
synchronizer stages take 4.1 ns, during which no pulse is sampled. The core
then sees the reset end through three stages and stays quiet for 6 cycles,
which outlasts the five-cycle strobe path by four core cycles, and either
synchronizer can add a cycle.

The indication period P is a per-group setting in frames (0 is taken as 1).
It is the larger of the shortest RLM-RS period and 10 ms, or the DRX-based
period. Counting the first strobe after the core reset as strobe 1, strobes P,
2P, 3P and so on are period boundaries. The phase within the period is
compared with P as "greater or equal", so a lower period written while the
phase has passed it ends the period at the next strobe. A front-end reset
leaves the frame counter and the period phase as they are.

The newest group decision since the last boundary is held in one slot, and a
newer decision replaces an older one. A decision and a frame strobe in the
same cycle are taken decision first, so the strobe's boundary evaluates it. At
a period boundary the held decision is evaluated and consumed. Out of sync
issues an OOS indication and in sync an IS indication. No decision, or a held
decision of none, issues nothing. While the group's front-end reset is seen,
the held decision is discarded and new decisions are ignored, so no
indication is issued until a decision has been made after the last core reset
or front-end reset of the group.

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
* Every strobe while T310 runs steps the timer, except the strobe that
  started it. A strobe that finds the timer at 1 or below issues a T310
  expiry event, stops T310 and clears both counters. Any other strobe
  decrements the timer.

A T310 setting of 0 or 1 therefore expires at the next strobe, and a setting
of t at the t-th strobe after the start. N310 and N311 settings of 0 are taken
as 1, and the counters are compared with their settings as "greater or
equal". A front-end reset of the group leaves the counters and T310 as they
are, and T310 does not advance while no strobes arrive.

One strobe is processed in the order below:

#. a decision in the same cycle is taken into the held slot
#. the T310 timer steps, on the state from before the strobe, and may expire
#. the period boundary's indication is evaluated, on the counters after any
   expiry
#. T310 starts or stops

The count field of an IS or OOS word holds the counter after this
indication's increment and before a T310 start or stop clears it, so with
N310 = 3 the third OOS word shows 3. An OOS while T310 runs and an IS while it
does not leave their counter as it is, and the word shows that value. The
frame field holds the frame counter including the strobe that caused the
event. Section 7.3 adds T312 to this order.

7.3 T312
--------

T312 follows TS 38.331, sections 5.3.10.1 and 5.5.4.1. Each group has its own
T312 with its own enable and setting in frames (``Gn_T310``), so a group for
which the network configures no T312 leaves it disabled. Software writes a
start request for the group to ``T312_START`` when it triggers a measurement
report for which T312 is configured. The request reaches the indication unit
in the cycle after the bank performs the write.

A start request starts T312 only if, in the cycle in which it arrives, T312 is
enabled, T310 was running and T312 was not running at the start of the
cycle, and T310 neither stops nor expires in that cycle. Every other request
is ignored and leaves no trace. A T310 that starts in the request's cycle
therefore does not count as running. The enable and the setting are read at the start, so clearing
the enable or changing the setting leaves a running T312 as it is.

A start loads the timer with the setting S and issues a T312 start event. A
strobe in the start's own cycle does not step the new timer. Every later
strobe while T312 runs finds the timer either at 0, which is an expiry, or
above it, and then decrements it. T312 with setting S therefore expires at the
(S + 1)-th counted strobe after the request, which is more than S frames and
at most S + 1 frames after it while a strobe arrives every frame. A setting
of 0 expires at the next strobe. Strobes that are not counted, during and
just after a front-end reset (section 7.1), delay the expiry as they delay
T310's. The
timer is not stepped the T310 way, because a request lands between strobes
and the T310 rule would expire up to one frame before S frames had passed.

A T312 expiry is a radio link failure, like a T310 expiry. It issues a T312
expiry event, stops T310 and T312 and clears the N310 and N311 counters.
T312 stops without an event when T310 stops after N311 IS indications or
expires. A front-end reset leaves T312 as it leaves T310, and a core reset
clears it. ``Gn_STATUS[2]`` shows T312 running.

With T312, one strobe is processed in the order below:

#. a decision in the same cycle is taken into the held slot
#. the T310 and T312 timers step, on the state from before the strobe, and
   either or both may expire
#. the period boundary's indication is evaluated, on the counters after any
   expiry
#. T310 starts or stops, and a stop also stops T312
#. a start request in the same cycle is evaluated by the rule above

The events of one cycle are queued one cycle later in the order T310 expiry,
T312 expiry, IS or OOS, T310 start or stop, T312 start. When both timers
expire on one strobe, both expiry events are issued. A cycle issues at most
four events (both expiries, an OOS and a new T310 start, with N310 = 1). A
T312 start comes with at most an indication of the same strobe, because the
rule above excludes every expiry and every T310 start or stop in its cycle. A
request in a cycle without a strobe issues its T312 start event alone, one
cycle after the request. The frame field of a T312 start word is the frame
counter including any strobe of the cycle in which the request arrived.

7.4 Queues
----------

Mapping never stalls, so the indication unit never back-pressures it. Each
unit has two queues in front of its output stream register, and each holds 8
words behind the word shown on the stream. The event queue holds IS, OOS, the
three T310 events and the two T312 events, and the report queue holds
measurement reports. Events are sent ahead of reports, and each queue keeps
its own order.

The space in a queue is taken at the start of a cycle, so a queue that is full
then drops an arriving word even if a word leaves in the same cycle. When the
events of one strobe meet a nearly full event queue, the earliest in the order
of section 7.3 are kept. A dropped event sets the group's sticky overflow
flag, and a dropped report increments its saturating 16-bit drop counter. A
CLEAR in the same cycle as a drop loses to it, leaving the flag set or the
count at 1.

The event queue's depth follows from the events between two strobes. A
strobe issues at most four events (section 7.3). Between two strobes at most
one T312 start is added, because a running T312 ignores further requests and
stops only at a strobe. The strobes are 10 ms apart, so a stream that is
ready drains these five events long before the next strobe, and the queue
never drops. A stream held not ready over one strobe and the T312 start after
it also loses nothing, since five events fit in the 8 words. A hold that
spans two strobes can meet nine events (T310 1, T312 0 and N310 1 give four
at each strobe and a start between them). With the stream register holding
a report, the ninth, the second strobe's T310 start, is then dropped and the
overflow flag is set. Before T312 the same window held at most six events.
The queue was not made deeper, because the change is made in the routed
layout, and software that holds its stream across a frame must read the
flag.

With eight resources a group produces at most eight reports per occasion, so
the report queue drops only while the stream is held not ready. Indications
and timer events are kept apart from the reports, so that a stalled stream
cannot lose a T310 or T312 expiry behind measurement reports.

8. Register ring
================

The ring node ``u_ring`` passes every byte with a latency of 7 ring_clk
cycles, a six-stage byte pipeline and the output register. A header leaves
only when its whole packet is inside the node, so a packet cut by a framing
error is dropped before any of it is forwarded. Requests addressed to the
node's number are answered in place by rewriting the header's status and, for
a read answered with ACK, the data bytes.

The node has one mailbox with three states: idle, busy (an access in flight)
and held (a result waiting for the repeated request). It reaches the core bank
and the two front-end banks through the four-phase handshakes ``u_mb_core``,
``u_mb_fe1`` and ``u_mb_fe2``. Space, address, write flag and write data are
held in registers without reset that load only when an access starts. The bank
answers with an error flag and with read data, which also loads only at an
access's start. Neither the mailbox words nor the read data load during a
reset, because the other domain may still sample them after the reset has
begun. Every bank reads the mailbox word only in its start cycle. Packet
formats, the register map and the answer to every request are given in the RLM
block interface, sections 5 and 6.

Each setting register is written by the ring only and each status register by
the core or front-end logic only, so no register has two writers. A setting
takes effect in the cycle after its write.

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
``u_fe2_clk_mux``, ``u_ring_clk_mux``), which selects scan_clk when
``test_mode`` is 1. The mux is built from kit cells, an inverter
``u_select_inv`` driving an AO22 ``u_select``, so that the constraints can
name it.

9.2 Modes
---------

The three timed modes are listed below. The capture mode is timed from
release 2.5 (section 21).

=======  =========  =======  ===========================================
Mode     test_mode  scan_en  Use
=======  =========  =======  ===========================================
func     0          0        normal operation
shift    1          1        scan load and unload on scan_clk
capture  1          timed    capture cycle on scan_clk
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
each side's reset level and the destination's busy level across, from launch
registers so that no crossing level can glitch. The handshake follows three
rules at a reset:

* A request raised before a destination reset gives no start if the source
  has withdrawn it by the time the destination leaves reset. One that is
  still high then gives a start, because the destination's view of the
  source's reset resets high and holds the edge reference low (section 9.5).
  Otherwise a start needs a request that rises after both sides are out of
  reset.
* The reset level sent back to the source is held after the destination's
  reset until the request is seen low. A source that missed a short reset
  still sees it and withdraws its request, so no request is left without an
  acknowledge.
* The source ignores a start while it sees the destination in reset, and
  drops a waiting request when it sees that reset. The acknowledge and peer
  levels on the source side reset high, so a source leaving reset reports
  busy until it has seen the true levels.

9.4 Resets
----------

Each domain has an active-low asynchronous reset port and an
``rlm_reset_sync`` that releases it synchronously (``u_core_rst_sync`` with
three stages, ``u_fe1_rst_sync``, ``u_fe2_rst_sync`` and ``u_ring_rst_sync``
with two). The synchronizer samples the port level in its first stage. ASAP7
scan flops have no reset pin, so every register resets synchronously, and the
clock gate of a register with a reset ORs its domain's reset into the enable
so that the register sees it. The descriptors, the mailbox words, the banks'
read data and the estimator's copy of the resource settings carry no reset,
and their clock gates open only when they load. Every handshake returns to
idle when either side is reset.

A reset of one domain alone acts as described below. The resulting behaviour
at the ports is given in the RLM block interface, section 7.

core_rst_n
   Every core register returns to its reset value, the core bank settings
   included, so both groups are disabled until software writes ``CTRL``
   again. Handovers of a disabled group are acknowledged at once. Pending and
   active occasions, filter states, held decisions, counters, T310, frame
   counters, period phases, occasion numbers and both queues are cleared, and
   the indication streams show no valid word. Each ingest unit sees the core
   reset through its handshake. A handover request in flight is withdrawn,
   the ingest unit goes on taking beats, and an occasion that completes while
   the core is seen in reset is dropped and not counted. A ring access to the
   core bank ends with ERROR.

fe1_rst_n, fe2_rst_n
   The ingest unit and the front-end bank of that group return to their reset
   values, so the group's ``CTRL.enable`` is 0 until software sets it. The
   core side discards the group's pending occasion, or aborts the grid being
   read, and sends no acknowledge. The mapper drops the group's results in its
   pipeline and clears the group's filter states and flags. The indication
   unit counts no strobes, discards the held decision and ignores new
   decisions while the reset is seen. Its N310 and N311 counters, T310, frame
   counter and period phase carry on. After the reset the ingest unit discards
   the rest of a cut occasion (section 3.1). The other group is not affected.
   A ring access to that bank ends with ERROR.

ring_rst_n
   The ring node and the source side of the three mailboxes return to idle,
   and packets inside the node are lost. After the reset the node forwards
   nothing until ``ring_in_valid`` has been low for one cycle. A mailbox
   access in flight is withdrawn and its result is never reported, and a
   write cut this way may or may not take effect, as it was written. The
   register banks keep their contents, and measurement and indications go
   on.

9.5 Minimum reset lengths
-------------------------

Every clock must run while its reset is asserted. A reset must be captured by
its own synchronizer and seen by every domain that watches it, or a handshake
can be left waiting for a partner that has forgotten the transfer. The
watchers are listed below.

=============  ===========================================================
Reset          Seen by
=============  ===========================================================
core_rst_n     fe1 and fe2 ingest through ``u_hand1`` and ``u_hand2``, ring
               node through ``u_mb_core``
fe1_rst_n      core (arbiter, mapper, indication) through ``u_hand1``, ring
               node through ``u_mb_fe1``
fe2_rst_n      core through ``u_hand2``, ring node through ``u_mb_fe2``
ring_rst_n     core, fe1 and fe2 banks through the request level of
               ``u_mb_core``, ``u_mb_fe1`` and ``u_mb_fe2``
=============  ===========================================================

The first stage of each reset synchronizer samples the port, and a level that
it has captured always reaches the last stage, so the synchronizer depth sets
the latency of the reset and not its length. A port pulse is captured when it
spans one period of its clock plus the sampling window. Every register clears
on the first edge at which its domain's reset is high, so no pipeline needs a
longer pulse. The core sees a front-end reset through a front-end launch
register whose level lasts as long as that reset, far longer than a core
period. A core reset that ends before an ingest unit has withdrawn its
handover request gives a start (section 9.3), but the reset has disabled
both groups, so the core acknowledges the handover without a grant.

The longest need comes from the ring. The bank sets the launch register of
its reset level (``u_mb_*``) at the first edge of its clock after its reset
begins. The node's two-stage synchronizer takes that level up to two
ring_clk periods later, and the request register falls one ring_clk period
after that, so a request is withdrawn up to three ring_clk periods after the
launch register is set. A request that is still high when the bank leaves
reset starts an access there (section 9.3), and the bank can complete a write
that the node answers with ERROR. The withdrawal must therefore reach the
bank before the first edge of the bank's clock after its reset ends. That
edge follows the end of the bank's reset by one period, as the launch
register follows its start, so the depth of the bank's reset synchronizer,
three stages on core_clk and two on the front-end clocks, drops out. Its
first stage can, however, take the port's fall up to one period of the
bank's clock later than the port's rise. The need is therefore three
ring_clk periods plus one period of the bank's clock and the sampling
windows, 31 to 32 ns at the listed frequencies, for every bank alike. The
minimum adds one ring_clk period and one period of the bank's clock to it,
and is never shorter than 50 ns, the length that the reset_min run of the
bench applies at the listed frequencies.

A ring reset clears the node and the source side of the mailboxes in one
ring_clk cycle, and a pulse of two ring_clk periods is captured by the ring's
synchronizer. The banks must also settle an access that the node started
just before its reset. The reset withdraws the request, but a bank that has
already seen it can still start the access, and its acknowledge settles at
most the depth of its request synchronizer plus one period of its clock
after the request falls. That is four core_clk periods for the core bank
(``u_mb_core`` has three destination stages) and three periods of a
front-end clock for the front-end banks. The node samples the acknowledge
again no sooner than the reset's length less one ring_clk period after the
request fell. A shorter reset lets a late acknowledge end the node's next
access without a start in the bank, or leave the mailbox busy until the next
ring reset. The ring reset therefore also needs one ring_clk period plus that
settling time, and the minimum adds one period of each bank's clock for the
sampling windows.

The needs are listed below. The minima, in periods of the same clocks, are
given in the RLM block interface, section 7.2.

============  ===========  ================================  =====================================
Reset         Own stages   Governing need                    Need
============  ===========  ================================  =====================================
core_rst_n    3 x 1.0 ns   ring node cuts a core access      3 ring_clk + 1 core_clk periods
fe1_rst_n     2 x 2.03 ns  ring node cuts an fe1 access      3 ring_clk + 1 fe1_clk periods
fe2_rst_n     2 x 1.36 ns  ring node cuts an fe2 access      3 ring_clk + 1 fe2_clk periods
ring_rst_n    2 x 10 ns    ring synchronizer captures it,    the largest of 1 ring_clk period,
                           banks settle the last access      1 ring_clk + 4 core_clk periods and
                                                             1 ring_clk + 3 periods of each
                                                             front-end clock
============  ===========  ================================  =====================================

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

These were estimates until the first netlist set the cell area. At RTL
freeze the same derivation, applied to the frozen netlist (7,267 um2 of cells
and 2,247 um2 of macros), gave the outline below, which the floorplan script
now sets as fixed values. A later netlist therefore cannot move the die, and
the placement check holds the die to this size. A derivative with a slot of
its own gives its core as a layout option instead (section 20.2).

=====================================  ==========================
Quantity                               Value
=====================================  ==========================
die                                    176.742 x 110.43 um
die area                               19,517.6 um2
core                                   172.422 x 106.11 um
core origin                            (2.16, 2.16) um
=====================================  ==========================

The netlist of run 7 starts at 52.1% of this core. Scan flops, clock trees
and repair take the final utilization to about 60% (run 7).

10.2 Macros
-----------

Each group's four macros form a block of two columns of two, 67.2 um tall and
26.7 um wide (two macros of 8.36 um and a shared channel of 10 um). The
macros' pins all lie on one edge, so the west column of each pair is mirrored
and both columns face the channel. Each block lies inside its M7 band
(section 10.5), flush with the band's inner edge, so group 1's block starts
4.1 um in from the west core edge and group 2's ends 4.1 um short of the east
core edge. The rows in these two strips beside the outer columns are removed,
since they are only about 2 um wide, and the macro grid reaches over them
(section 10.6). Each block is centred vertically with 19.4 um of rows above
and below it. The pilot bus crosses the outer column on M5 and M6, above the
macros' M1 to M4 obstructions, into its group's channel. The estimator lanes
fill the 110.8 um between the blocks. The mapping unit, arbiter, indication
units, ring node and core bank sit along the south edge near their pins.

10.3 Group bounds
-----------------

Each group's ingest unit and pilot buffer are placed inside a fence at their
own macro block. The fence runs from the core edge to the block's inner edge
and reaches a number of rows above and below the macros. It holds:

* the registers of ``u_ingestN`` and ``u_bufferN``, found by name: the pilot
  input and beat registers, the counters, the 256 read registers and the bank
  rotation's select,
* every logic cell whose registers, macros and ports on the input side all
  belong to the group, or all on the output side do. This brings in the bank
  rotation behind the read registers, the write data and address logic and
  the read address decoding at the macro pins,
* every cell added later by repair or by the tree builder whose loads all lie
  in the fence, which keeps the hold buffers at the macro inputs and the leaf
  buffers of the group's registers in the channel.

The run descriptors (24 runs of 23 bits and their clock gates in
``u_ingestN.g_descriptor``) are left free. The estimator reads all 552 bits
through its own run select, while the ingest unit sends them only 23 bits of
data and 24 clock enables, so they are placed near the estimator.

The fence is sized from the area of its cells at a starting density of 45%,
as listed below for run 7. The channel holds 397.7 um2 of rows, and each row
above and below the block adds 30.8 um x 0.27 um.

=====================================  ==========================
Quantity                               Value (each group)
=====================================  ==========================
registers and logic cells at start     451 and about 1,030
their area                             260 um2
rows needed at 45%                     577 um2
rows in the channel                    397.7 um2
rows added above and below             18 each (4.86 um)
rows in the fence                      591.6 um2
=====================================  ==========================

The placement check fails if any register of ``u_ingestN`` or ``u_bufferN``,
the descriptors aside, lies outside its block's strip or more than 4.86 um
above or below the macros.

The bank rotation must stay inside the pilot buffer for only the rotated data
to cross the die. Synthesis would otherwise merge it with the estimator's
group select, so the pilot buffer keeps its ports while it is optimized and
the netlist is written flat. In run 7, 146 nets run from each block to the
estimator's registers: the 128 rotated read bits, the 15 bits of the run and
beat counts, and 3 read register bits that reach the estimator directly.

10.4 Pins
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

The west and east edges of the fixed core have about 2,200 M4 tracks at the
0.048 um pitch, so 84 pins use one track in 26. The south edge has about
3,600 M5 tracks for 109 pins. Pin density is therefore no constraint, and the
pins are spread evenly along each edge's core span in the order of the pin
order file.

10.5 M7 bands
-------------

The top keeps one third of the M7 tracks for front-end buses that cross the
block from north to south. Two vertical bands, each one sixth of the core
width (28.7 um, about 450 tracks at the 0.064 um M7 pitch), run the full
height of the die, each over one macro block. They are M7 routing blockages
for the block's signal wires and for its power via stacks alike, and
together hold about 900 of the 2,690 M7 tracks over the core. M1 to M6 route
freely inside them, and the block routes M7 outside them. Each band stands
2.1 um in from its core edge, which leaves room for a pair of M7 power straps
between the band and the edge. The bands therefore lie at 4.3 to 33.0 um and
143.7 to 172.5 um from the die's west edge, as the placement check reads them
in run 7. No pin lies under a
band on the north or south edge.

The top's buses cross the die, not only the core, and the bands hold 23
tracks fewer than a third of the 2,762 M7 tracks over the die. The block
places nothing in the die margins, 2.16 um wide on the west and east edges,
and routes no M7 there, so each abstract leaves M7 open over both margins
as well as over the bands. The margins hold 34 tracks each. A track counts
as free when its wire, 0.032 um wide, touches no M7 obstruction of the
abstract, and the bands then give 897 free tracks, one fewer than their
centres suggest, because the first track of the east band overlaps the
blockage west of it by 1 nm. Each release's abstract has 965 free M7
tracks over the die against the 921 that a third requires (record 19).
The bands themselves are not widened, since that would move both macro
blocks and put two north-edge pins under a band.

10.6 Power grid and IR drop
---------------------------

The grid has M1 and M2 rails on every row, M5 and M6 straps, M7 straps
outside the bands, and an M8 and M9 mesh. The block's supply pins VDD and VSS
are the M9 straps. The macros' supply pins are M4 bars, which the macros' own
M5 straps cross and connect. The layers are listed below, with one VDD and
one VSS strap in each pitch.

=====  ===========  =========  =========  =========================================
Layer  Direction    Width      Pitch      Use
=====  ===========  =========  =========  =========================================
M1     horizontal   0.018 um   0.54 um    rails on the cell rows
M2     horizontal   0.018 um   0.54 um    rails on the cell rows
M5     vertical     0.12 um    5.4 um     straps over the cells
M5     vertical     0.12 um    1.08 um    straps over each macro, on its M4 bars
M6     horizontal   0.288 um   2.7 um     straps over the whole core
M7     vertical     0.544 um   10.9 um    a pair beside each edge of each band,
                                          spread evenly between the bands
M8     horizontal   1.2 um     5.4 um     mesh
M9     vertical     1.6 um     10.8 um    mesh and supply pins
=====  ===========  =========  =========  =========================================

Static IR drop is at most 3% per rail at the typical corner, 21 mV of 0.70 V,
measured from the M9 pins with 2.5 mW for each macro. No via stack may stand
inside a band, so each macro is fed sideways on M6 from the M7 pair beside
its band. That pair stands 0.3 to 1.6 um from an inner column and about
3.7 um from an outer column, over the strip whose rows were removed. On the
workload a macro draws 6.6 to 7.3 mW, the stated 2.5 mW and 4.1 to 4.8 mW of
clock-pin power from its Liberty view (run 6's power report), which is 9.4 to
10.4 mA. These are estimates, since the macro has no power model of its own. About twelve VDD straps of M6 cross
each macro, at 1.3 ohm per um (0.38 ohm per square), so the sideways feed of
4 um costs about (10.4 mA / 12) x 5.3 ohm / 2 = 2.3 mV, and the macro's own M5
straps spread the current over its M4 bars. M8 at a 5.4 um pitch feeds each
M7 strap at short intervals, which keeps the drop along the strap small.

The first layout fed the macros from the east side of each band only, over
M6 straps at 5.4 um, and its drop was 11.0% (run 4). With the grid above, the
whole sign-off run of run 7 gives 1.43% on VSS (10.0 mV, in group 2's
channel) and 1.29% on VDD (9.1 mV, in group 1's channel). The grid builder
leaves the channels without M6 straps between the two macro grids, and the
channels now hold each group's logic (run 5 gave 1.58% on VSS and 1.54% on
VDD). These figures rest on
the macros' Liberty power and the stated 2.5 mW, and are therefore estimates.

11. Clock trees and scan
========================

Each functional tree is built from its own root and held to 350 ps insertion
delay and 80 ps skew at every corner. The core tree spans the die, the fe1 and
fe2 trees their own halves of the die, and the ring tree the south centre.

The macros' clock pins are taken off the tree builder's macro tree and hung on
the register tree of their port's domain (``wclk`` on feN_clk, ``rclk`` on
core_clk), where they count inside the 80 ps window. Each macro shares its
leaf buffer with the registers that drive its inputs, so fast-corner hold at
the macro pins rests on one leaf. That was planned to need about two hold
buffers per input, on 576 write inputs (eight macros of 64 data, seven
address and one enable) and 64 read inputs. In run 7 the worst path into a
write pin passes 1.7 to 2.7 hold cells on average, and the fan-in of all
macro pins holds 560 hold cells (``make hold-risks``).

In shift mode scan_clk reaches the four clock muxes over a matched
distribution, and the four trees are balanced to within 80 ps of each other.
The distribution is one BUFx12, placed midway between the muxes, that drives
all four mux inputs on one net and is kept from the tree builder. A tree whose
mean register latency falls short of the longest gets BUFx4 pads at its root,
one at a time while each brings it closer. In run 7 the four mux inputs lie
within 4.5 ps of each other at SS, 4.3 ps at TT and 4.1 ps at FF, and the
trees' mean latencies from the mux within 34.8 ps at SS (``make hold-risks``).

The scan flops are swapped in after the floorplan. Eight chains are stitched by
location after the first global placement, balanced to one flop and ordered by
domain, with a lockup latch at each change of domain. No chain ends on the
first stage of a synchronizer. ASAP7's scan flop has only an inverted output,
so the data inverts at each flop along a chain.

In shift mode the functional crossings become paths between trees on one
clock. Their hold checks are removed by exceptions that list the crossing
registers only, because with ``scan_en`` at 1 no functional D input is
captured.

``scan_en`` is held by case analysis in both modes, so repair would see no
slew on its tree. The flow frees it for the repair of slew at placement and
after global routing. In run 7 its worst slew is 261.2 ps at SS, against the
library's 320 ps (``make scan-enable-report``).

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
specification, independently of the RTL, but they import the RTL's package
for its sizes and for codes of the interface: the register addresses, the
ring's commands, status codes and node number, and the types of the
indication words. A wrong value there changes the block and the bench
alike, and a run catches it only where a literal of the bench or the
block's behaviour depends on it. Of sixteen one-line faults of the
package's constants tried on ``rlm_top``'s sources, five pass every run: the write command's code, the
node number, the address of the front-end ``COUNTS`` register, and the word
types of a T310 expiry and of a measurement report (record 50). The reset
values that the ring run reads are the bench's own, those of ``QLEVEL`` and
the BLER table typed in from the RLM block interface, sections 6.1 and 6.3.
The bench configures the
block only through the register ring, compares measurement reports with the
model within 0.25 dB inside [-20, +11] dB and within 0.6 dB outside it, and
compares decisions and indications exactly. With filter setting 0 a report is
the sample itself and is held to the 0.1 dB of section 5.3 inside
[-20, +11] dB. A resource whose model SINR lies within 0.3 dB of a BLER
threshold crossing may take either decision. In every front-end domain ready
must stay high in the cycle after a beat that is not flagged ``last``. The
runs are selected by ``+test=NAME`` and are listed below.

================  ==============================================================
Run               Coverage
================  ==============================================================
workload          sustained traffic on both groups, estimator cycles per grid
                  (``FIGURE grid_cycles``), activity for power
traffic           sliding frame offsets, both handovers in one cycle, CSI-RS
                  with nonzero m0, SSB resources, timing offset, unequal
                  periods, 24-run occasions with runs of 1, 3 and 5 beats
errors            each protocol error and the next occasion
stall             indication streams held not ready, exact drop counts on both
                  groups, overflow
reset_core        core reset alone in mid-traffic, first access after it
reset_fe          front-end resets alone, in each handover phase and mid-run
reset_ring        ring reset alone, in each phase of a mailbox access, no
                  partial packet after it, a ring reset as a read of fe1
                  STATUS leaves the node, which must leave the bank
                  unchanged (from release 2.6, section 22.4)
reset_min         every reset at its minimum length, alone and together, started
                  in each cycle of a transfer
reset_random      resets from a random start state, assertions live from the
                  release of the first core reset
ring              reset values, every register, errors, RETRY, framing error
review            indication period, -12 dB, high SINR, zero power, random
                  ready on both streams, a resource's settings rewritten
                  while its grid is read, measured with the old or the new
                  settings (from release 2.6, section 22.4)
noise             noise-only and silent resources, which must give out of sync
                  and start T310, links near the quality levels, T310 stopped
                  by exactly N311 in-sync indications, T312 requests one
                  cycle before, at and one cycle after a strobe (release 1.1)
================  ==============================================================

The bench places every core_clk and ring_clk edge from the first one, so the
clocks run at their stated periods and no rounding to the 1 ps time
precision builds up over a run. ``+period_ns`` sets the core period and
``+ring_period_ns`` the ring period (10 ns by default). Where ring_clk is
locked or nearly locked to core_clk, its edges keep their first phases for
the whole run, so the random start is moved in 13 ps steps until the first
16 rising edges lie 100 ps or more from a core edge. Clocks that are not
locked find no such start and keep the drawn one. Every wait on the core
clock is taken from its edges.

The noise run of release 1.1 orders each T312 request and its frame strobe
from the clock edges that the bench itself sees, never from the block's
outputs. The node raises the core mailbox request eight ring_clk edges after
the first byte of a write leaves the driver. The bench measures once for
each group how long the T312 start word then takes from the core edge that
follows the raise, and how long a strobe's first event word takes from the
core edge that follows its fe sampling edge, and fails unless they are
seven and eight core cycles. A request is aimed only from a ring edge whose raise lies more than
50 ps from a core edge, and a strobe only from an fe edge 10 ps or more
from one. The run prints, for each group and case, how many requests
reached the core one cycle before, at and one cycle after the strobe, and
fails if any count is zero. Every event is still timed to 10 ps.

A run without measurement reports cannot judge a flag within 0.3 dB of a
BLER threshold, so the bench draws the noise of such an occasion again. The
noise run, which has reports, draws one occasion for each group until a
resource falls in that band, and fails if a group ends with no report
there. Such a report is exercised with its flags taken from the block, as
above, not judged. Each summary line gives the reports in the band and the
occasions drawn again. Assertions are switched off until the
release of the first core reset, since a random start state can break one
before any reset has acted.

The sign-off bench keeps its twelve runs. ``make bench-sweep`` runs the
noise and stall runs of release 1.0's bench and of the grade's bench at
core periods of 0.5, 0.625, 0.8, 0.909091, 0.93, 0.97 and 1.0 ns, each
with ring_clk at 10 and 10.01 ns and seeds 1 to 3, the noise run at
0.909091 ns with four seeds whose drawn ring start lies 50 to 62 ps after
a core edge, and the random-start run over seeds 1 to 16, all zeros and
all ones. From release 2.3 the grade's bench is that of release 2.2's
patched copy, and its three hold runs (section 18.7) run beside the noise
and stall runs at every period, ring period and seed, since sign-off runs
them at one period only. Release 1.1's bench and that of the gated copy of
section 17.1 run the noise and stall runs at 1.0 ns with the same ring
periods and seeds, and the random-start run at 1.0 ns (410 runs in all).
``make signoff`` runs it, and CI runs a short form of 96 runs. The compact
derivative of section 20 runs the grade's source at 1.0 ns, which the
sweep already covers, so it adds no run. ``make bench-hold-damage`` runs
the short form of the grade's hold runs on a copy whose hold mask ignores
the hold enable, and requires a run to fail on a wrong event or register. ``make bench-order-damage`` builds the grade's bench
on a copy of the RTL in which a T312 request is judged on T310 as it stood
before its cycle's strobe, and requires the noise run to fail at 1.0,
0.909091 and 0.93 ns on a wrong event or register, where the same runs pass
on the patched RTL. ``make bench-fault-cases`` builds ``rlm_top``'s bench on
a copy of its sources with one line changed by each fault case of
``tests/run_fault_cases.sh`` and requires the case's run to fail with the
case's message, where it passes on the good copy. Its one case sets entry
10 of the BLER table's reset value to 7811, one LSB below the interface's
7812, and the ring run must fail on the reset value of ``BLER5``.

The workload measures the estimator time per grid from the ports. It holds
both groups' ``last`` beats until both occasions are stored, releases one
group, releases the other once the first group's ready has fallen, and takes
the spacing of the two groups' last measurement reports.

The sign-off command's mutation check draws 30 mutants over all modules and
20 more in control logic. The bench catches 28 and 16 of them. A report that
is checked on arrival has its floor flag compared with a fixed-point model of
section 5.3, and with filter setting 0 its sample too, bit for bit. The ring
run clears and reads the group 2 bank while that group discards a beat in
every cycle, and each access must take effect once, within six fe2_clk periods
of the node's first reply. The same six mutants survive on the RTL of
release 1.1, whose draw holds no mutant in the changed lines.

Each of the six survivors is proved unobservable at the outputs of its unit
or group of units by ``tests/run_proofs.sh`` (``make proofs``). Each proof is
a miter of the RTL and a copy with the mutation applied (``tests/cases``),
which share every input and one free power-up state, and compares every
output in every cycle after the first reset edge. The inputs are free except
for the rules of this specification named below. Where the argument needs a
fact about the original alone, a lemma is proved first, by PDR or as part of
an invariant that holds in one induction step, and assumed in the miter,
whose last step is one induction step over the pipeline registers. The
proofs, timed in one run of ``make proofs`` on four processes on a machine
shared with other jobs (3.0 minutes in all), are listed below.

======  =========================  =============================  ==============  ======
Mutant  Proof                      Scope                          Engines         Time
======  =========================  =============================  ==============  ======
5       buffer_read_row            u_buffer1, macros replaced     abc pdr         9 s
                                   by a stand-in
21      estimator_address_parity   arbiter and estimator          smtbmc z3       8 s
90      estimator_product_parity   arbiter, estimator, mapper     abc pdr,        65 s
                                                                  smtbmc z3
106     ring_input_position        u_ring                         abc pdr         5 s
108     estimator_data_cancel      arbiter, estimator, mapper     abc pdr,        77 s
                                                                  smtbmc z3
111     ingest_open                u_ingest1, u_hand1, the        abc pdr,        10 s
                                   arbiter, reset synchronizers   smtbmc z3
======  =========================  =============================  ==============  ======

The arguments are those below.

* Mutant 5, the carry into the read row of bank 2 stuck at 0, changes the row
  only for a read that starts at a beat of bank 3, which does not enable bank
  2. The macro stand-in returns the row read and holds it while the read
  enable is low, as the macro does, so equal rows read in equal cycles give
  equal words for any contents. It holds with scan_en free.
* Mutant 21, the grant parity compare of the address stage stuck at 1, rests
  on the lemma that an abort finds the address stage empty or holding the
  aborted group's latest grid.
* Mutants 90 and 108, the grant parity of the product stage stuck at 1 and
  the cancel of the data stage removed, let reads of an aborted grid through
  to the sums. Lemmas show that an abort finds those stages empty or holding
  the aborted group's latest grid, and that the next read after a cancelled
  one starts a resource and reloads the sums. The extra results meet the
  group's front-end reset at the mapper (``clear_group``) and are dropped.
* For mutants 21 and 90 the lemma on the pipeline stages follows from a
  stronger invariant, that every entry from the next run to the total stage
  carries its group's current grant parity. A group's parity turns at the
  edge that accepts the grant of its next grid. That edge comes at least
  five cycles after the last read of the group's earlier grid was in the
  input stage, and the read leaves the total stage at the same edge, so the
  design has no cycle to spare. The invariant also states where the group
  must have no entry: up to the sum stage at its grant, up to the product
  stage while its occasion is pending, up to the partial stage in the cycle
  after its request was low or its source in reset, up to the input stage
  while it holds no occasion, and behind the last read of each grid.
  Together these facts hold in one induction step. They need only the
  handshake's start rule, and mutant 21's proof assumes no more.
* Mutant 106, the ring node's input position reset to 1, lasts one cycle
  after the node's reset, in which the node is not aligned and its pipeline
  is empty. From release 2.6 the mailbox words do not load in the reset, and
  their enables are turned into feedback multiplexers before the common
  start is made, so that the start reaches them too (section 22.4).
* Mutant 111, ``u_ingest1`` opening without its own acknowledge level, rests
  on the lemma that after its reset the ingest unit sees that level high only
  while it also sees the core busy or in reset. The lemma holds for a
  front-end reset of 6 fe1_clk periods or more and fails at 4, so the
  minimum front-end reset (RLM block interface, section 7.2), about 26
  fe1_clk periods at 491.52 MHz, leaves a margin of four.

The proofs assume a reset of every domain at power-up, functional mode
(scan_en at 0, except for mutant 5), the handshake's start rule (section
9.3), a front-end reset seen in the core for at least 16 core cycles and a
request that falls only with its source's reset (mutants 90 and 108), and
the minimum reset lengths of section 9.5 (mutant 111). The estimator proofs
replace each pair of multipliers by one free value that both copies share
while their operands agree. The induction step of mutants 90 and 108 is
split into tasks, the estimator's checks first and then each mapper stage
in turn, each task assuming the checks that the tasks before it proved. z3
decides each task within about a minute when it takes the unrolled step
afresh, where the whole step had not been decided in 20 minutes. No proof
uses Yices, which is not trusted on sums of this width. Mutant 90's parity
facts were first proved by PDR, one task for each stage, and the search
took 3 to 12 minutes per task in different runs, so that the whole proof
took up to 694 s of the 900 s limit of ``tests/run_proofs.sh``. Mutant
21's lemma, also proved by PDR, took 72 s in a run of ``make proofs-lp``
and 573 s in a run of ``make proofs-lp-eco`` on a busy machine. The
pipeline invariant replaces those four tasks, and z3 decides it in seconds
in both proofs. Mutant 90's reload lemma and mutant 108's lemma are still
proved by PDR. A proof that reaches the limit fails, and every proof must
end within half of it. In the runs of ``make proofs-lp`` and
``make proofs-lp-eco`` that followed the timed run above, mutant 21's proof
took 7 s and 6 s, and no proof took more than 106 s.

``tests/run_proofs.sh --damaged`` runs the buffer proof against the carry
of bank 0 stuck at 0, which a read from a beat of bank 3 shows at the read
data, and fails. The lemmas were also seen to fail when damaged (the ring
proof with the aligned flag reset to 1, the address-stage miter without
its lemma, the ingest lemma with a reset of 2 to 4 fe1_clk periods, and
the pipeline invariant in the proofs of mutants 21 and 90 on an estimator
that reports a grid done from the data stage, one cycle early). On that
estimator the invariant's induction step fails in both proofs. A bounded
search refutes the parity facts of mutant 90 in 20 cycles, and in mutant
21's proof it finds a group idle with a read still in the input stage
after 16 cycles and an entry of an earlier grant in the total stage after
20. The proofs cover units in functional mode, not the whole level or
shift mode.

14. Sign-off
============

The level ``rlm_top`` is signed off by ``signoff/rlm_top.toml``, which includes
the locked limits in ``signoff/rlm_top.limits.toml``. The project's own
scripts measure what the sign-off command does not: skew and insertion delay
per domain, hold buffer area, SLVT share, starting utilization, the frozen
outline, the group bounds, pin edges, M7 bands, chain balance, a shift simulation through every chain, and a
four-state simulation in which no control output is unknown after reset.
``make signoff`` runs the command and these checks on the final layout.

Each check was seen to fail once on a damaged copy of its input, as listed
below. The damaged copies were made in a scratch folder and are not kept,
except the dB table damage and the cases of ``make handoff-cases`` and of
``tests/cases``, which can be run again. The reports (``hold-risks``,
``report-data-flow``, ``scan-enable-report``) judge no figure. They fail
only when an input or a queried object is missing.

========================  ==================================  ==========================================
Make target               Holds                               Damage seen to fail
========================  ==================================  ==========================================
``check``                 frozen outline, bounds of each      run 6's layout (612 group registers
                          group's registers                   outside their blocks), a die 0.108 um
                                                              wider (176.85 um)
``check``                 utilization, aspect ratio, macros,  cells doubled (104% utilization), a taller
                          keep-outs, pin edges, M7 bands,     die, a macro turned or moved, a cell beside
                          supply and signal layers, supply    a macro, a pin on the north edge, a band
                          connections, chains, legal          narrowed or removed, a supply pin on M8,
                          placement, names and endpoints of   a signal pin on M8, an M7 wire in a band,
                          each mode's constraints             an open VDD pin, a flop moved between
                                                              chains (1,049 flops), overlapping cells,
                                                              a misspelt port alone or in a list, a
                                                              missing clock, dropped output delays
``check-scan``            shift through all eight chains      a flop skipped in chain 2, an inverter
                          of the chosen stage's netlist       added to chain 3
``check-xreset``          no control output unknown after     a ring or indication valid register
                          the resets at their minimum         without its reset
                          length
``ci-exceptions``         shift-mode hold exceptions only on  an exception that also names the
                          pins that scan_en blocks            estimator's SI pins (2,120 pins)
``check-clocks``          350 ps insertion delay and 80 ps    eight register clock pins moved to the
                          skew in each functional domain at   clock root (210 ps skew), a leaf wire
                          SS, TT and FF, 60 ps of slew at     made 40 times longer (1,039 ps), a cut or
                          every clock pin of a clock gate     empty SPEF, a missing Liberty file, the
                          or macro at TT in both modes        first net into a clock gate given eight
                                                              times its resistance and capacitance
                                                              (``make check-clocks-damaged``, 311 ps
                                                              on release 1.0's layout, ``tests/cases``)
``check-cells``           hold cells under 8% of standard-    6,000 cells renamed as hold cells
                          cell area, SLVT at most 32% of      (9.4%), 19,000 cells swapped to SLVT
                          cells                               (40.0%)
``ci-units``              SINR error of the mapping unit,     four dB table entries raised by 0.25 dB
                          cycles per grid at 2, 4 and 6       (CI runs it each time), a testbench
                          lanes                               that does not build, a missing figure
``views``                 names, ports, clock pins, arcs and  eight damaged view copies: a library
                          corner order of the six Liberty     renamed, a scan_out arc removed, a
                          views, LEF pins                     truncated file, a bad number, a missing
                                                              file, SS and FF swapped, a pin list line,
                                                              a clock flag removed
``scan-enable-report``    the scan_en tree's loads, arrivals  ``make handoff-cases``: scan_en
``capture-masks``         and parasitics, the exceptions'     disconnected, a missing or partial SPEF,
                          patterns and registers              a missing library, a missing port
                                                              window, a misspelt or retargeted
                                                              exception, an exception written with
                                                              -through or by eval, a flop with no clock
``hold-risks``            inputs, parasitics and the macros   a missing or cut SPEF, one net in a
                          and paths that it must find         hundred dropped, a wrong macro name,
                                                              test_mode forced to 1, a congestion line
                                                              that cannot be read
``report-data-flow``      inputs and the congestion report    a missing DEF, a congestion box without
                                                              its direction and count
``eco-source``            patches that apply exactly          a patch that applies only with fuzz
``eco``                   every endpoint of the edited        release nets reused by name alone (two
                          database against the new netlist    reset nets of the complement function)
                          (at commit 871c45c, section 22.3)
``proofs``                each surviving mutant unobservable  the carry of bank 0 stuck at 0
                          at its unit's outputs               (``--damaged``)
``bench-sweep``           noise, stall and random-start runs  the bench released with 1.1 (52 of 204
                          over core and ring periods, seeds   runs fail, record 17), the first changed
                          and start states                    bench at seeds 57, 615, 734 and 1822
``bench-order-damage``    the noise run fails on a swapped    (the check itself requires the failure,
                          T312 order                          ``tests/cases``, each time)
``bench-hold-damage``     a hold run fails on a hold mask     (the check itself requires the failure,
                          that ignores its enable             ``tests/cases``, each time)
``bench-fault-cases``     the ring run fails on a BLER table  a case whose sed script changes no line,
                          reset value one LSB off             the bench before its reset values were
                                                              its own (record 50), and the failure
                                                              itself each time (``tests/cases``)
``m7-tracks``             921 free M7 tracks over the die in  the release's LEF with both margins
                          the abstracts of the release, the   blocked again (897 on release 1.0's,
                          grade and the low-power build       ``tests/cases``, run by the target
                                                              each time)
``fast-lef``              the grade's LEF outline, pins and   the release's LEF with one pin moved by
                          obstructions equal to the           one M4 track (``tests/cases``, run by
                          release's                           the target each time)
``check``                 the macro rows' pitch of the        the grade's layout checked without its
                          layout options                      passage, and the release's with it
``congestion-map``        the router's congestion report      a report line that cannot be read
``report-path-classes``   (report) its inputs and at least    a missing SDC, an SDC that times no
                          one timed path                      path
``gating-proof``          the gated pilot buffer equal to     the write gate opened by ``rd_en``
                          release 1.1's at its ports and      (``tests/cases``, both proofs refuted,
                          macro pins                          run by the target each time)
``power-split``           (report) every figure, file, pin    nine damaged copies of the release's
                          group and toggle rate that it       inputs: a missing folder, file, figure,
                          needs, parts adding up              macro row, pin group or rate, a bad
                                                              number, rates changed (run by the
                                                              target each time)
``lp-gate-drivers``       every macro clock pin driven by     the release's final netlist, whose
                          its bank's gate for that port       macro clocks are not gated (run by the
                                                              target each time)
``proofs-lp``             the low-power build's seven         mutants 5 and 14 damaged, and mutant
                          surviving mutants unobservable on   106 with release 1.0's identifier, each
                          the gated copy                      refuted (``tests/cases``, run by the
                                                              target each time)
``lp-check``              spare cells by type and master,     the same layout with one module taken
                          every row point within 15 um of a   out (22.4 um, ``tests/cases``, run by
                          whole module                        the target each time)
``hold-proof``            the patched indication unit equal   a mask that ignores the enable, and a
                          to release 2.1's with both hold     hold kept without it, each refuted
                          enables at 0, from any hold value   (``tests/cases``, run by the target)
``compact-check``         ports along each edge in the order  the same layout with two west-edge
                          of the pin order file               ports swapped (``tests/cases``, run by
                                                              the target each time)
``compact-check``         a derivative's core equal to its    the layout held to release 1.0's core
                          slot, its die equal to the slot     (``core``, ``outline``), and its
                          with the margin, its starting       floorplan with the netlist grown by 5%
                          utilization within 1 point of the   (``utilization``, ``tests/cases``, run
                          stated figure                       by the target each time)
``compact-m7-tracks``     873 free M7 tracks over the die in  the same abstract with M7 blocked over
                          the derivative's abstract           the die margins (849 free,
                                                              ``tests/cases``, run by the target
                                                              each time)
========================  ==================================  ==========================================

From release 2.3 three of these checks also run on the grade's layout.
``fast-check`` counts the spares by type and master and samples their
reach, ``fast-gate-drivers`` requires every macro clock pin to be driven
by its bank's gate, and ``signoff-fast-power-split`` splits the grade's
power against the low-power build's. The first two share their scripts
with ``lp-check`` and ``lp-gate-drivers``, whose targets run the damaged
cases, and the power split runs its damaged cases on the low-power
build's inputs each time.

From release 2.4 the same checks run on the compact derivative's layout
(section 20). ``compact-check`` counts the spares and samples their reach
as ``lp-check`` does, and runs that target's damaged case on the
derivative's layout. ``compact-gate-drivers`` shares the script of
``lp-gate-drivers``, and ``signoff-compact-power-split`` splits the
derivative's power against the low-power base's, with its damaged cases on
release 1.1's run. From release 2.6 these damaged cases, and those of the
grade's split, read the release's sign-off run.

Run 7 found a third weakness: the chain walk followed only cells named BUF,
INV and HB, and stopped at a clock inverter that repair had put on a chain.
It now follows the clock inverters too. Two weaknesses were found earlier. The utilization item takes the cells of
the floorplan DEF and the core of the checked layout, so a floorplan DEF
whose die alone was enlarged passes, and the check holds the outline only
on the checked layout. The reset simulation missed an
indication valid register without its reset while the streams were held
ready, because the register reloaded itself at the first clock, so the
streams are now held not ready there.

From release 2.6 ``make signoff`` holds four configurations, ``rlm_top``,
``rlm_top_fast``, ``rlm_top_lp`` and ``rlm_top_compact``, each a layout of
its own (section 22). It makes the three patched copies first (step
``sources``), because every later build reads them and each copy rule
deletes its folder and makes it again. It then runs two chains of builds
that share no files side by side, each layout at its pinned eight threads
and each sign-off run at six jobs, since a run of nine mode and corner
pairs holds about 2 GB a timing session. One chain holds the release and
the grade, and the other the low-power build, with the gating proof and the
hold proof after its checks, and the compact derivative. Each level's
sign-off run is followed by its capture step (section 21.6). The steps that
read both chains' results come last, listed below.

* ``lp-lef``, ``lp-gate-drivers``
* ``power-split``, ``fast-power-split``, ``compact-power-split``
* ``sweep``
* ``m7-tracks``, ``compact-m7-tracks``
* ``capture-cases``

Each step runs even when an earlier one fails, and its time is kept. The
chains do not start without the patched copies. The last line counts the
52 steps, and a step that did not run counts as failed.

CI makes the patched copies and then runs 22 steps in four lanes side by
side, balanced from the step times that CI keeps. The main lane holds the
release's seven steps with sign-off's function checks and the documents.
A second lane holds the grade's four steps and the sweep, a third the
low-power build's four steps and the unit testbenches, and a fourth the
compact derivative's three (``compact-flow``, ``compact-check`` and
``compact-early``).

15. Release 1.1 ECO
===================

15.1 Change
-----------

Release 1.1 adds T312 (section 7.3) to the layout of release 1.0, which the
top has already placed. The change was made as a functional ECO on release
1.0's routed database, so release 1.0's RTL, scripts and sign-off
configuration stayed as they were, and ``make signoff`` rebuilt and signed
off release 1.0 first until release 2.5. From release 2.6 the release is
laid out whole from the patched copy, and the ECO is built only at its own
commit (section 22.3). The RTL, reference model and testbench changes are the
patches ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/bench.patch``, which
make applies to a copy of the sources in ``build/eco/src``. The copy is
synthesized with release 1.0's script and settings.

The RTL change adds 42 registers: per group the T312 setting (8 bits) and
enable behind the existing ``Gn_T310`` clock gate, the T312 timer (8 bits),
its running flag and two event flags on the ungated core clock, and one start
request bit per group. No clock gate, port or pin is added, and no register is
removed or renamed.

15.2 ECO flow
-------------

The ECO file ``flow/eco.tcl`` reads release 1.0's final database, its
synthesized netlist and the new one, and edits the database in the steps
below.

#. Every endpoint (register and clock gate inputs, macro inputs and output
   ports) is compared between the two netlists, as a cone back to register
   outputs, ports, macro pins and constants. Synthesis maps the whole flat
   design in an order that any RTL edit moves, so most cones that differ in
   structure are the same function. A cone counts as changed when its leaves
   differ or when random simulation of both netlists, 32 rounds of 1,024
   patterns, gives other values.
#. The changed endpoints take copies of their new cones, named ``eco_``. A
   release net is reused as a leaf only where the database gives it the same
   values. New registers are made as their scan twins.
#. Cells that then drive nothing are removed, back through their inputs, and
   every endpoint of the database is simulated again against the new netlist.
   A difference stops the ECO.
#. New cells start at the mean of the pins they connect and are legalized
   with every release cell locked, so no release cell moves. A new flop hangs
   on the leaf net of the nearest release flop behind the same clock gate or
   root, never on the earlier nets that feed clock gates, and a leaf takes at
   most four new flops where its clock has another leaf at hand. The flop
   joins the scan chain in front of a flop on the same leaf. The chains are then balanced again by moving flops across the ends
   of neighbouring chains, where both ends belong to one domain, so no lockup
   latch is added.
#. Repair uses the release's margins with the release cells locked, and
   mends only hold ends that miss the margin. The nets whose pins changed lose
   their wires and are routed again incrementally, and the fill is placed
   again.

The equivalence of the result with the new netlist is proved by the sign-off
command, since the ECO's own comparison is a simulation.

15.3 Size goals
---------------

The ECO's sign-off configuration bounds its size. The goals are derived from
the patch's synthesized size: the new netlist's cones of the changed
endpoints and the new registers hold 1,418 cells. Repair and hold cells are
allowed 10% more, the removed cones are taken as no larger than their
replacements plus 5%, and every copied cell is taken to change about three
nets, its output and two inputs.

=================  ==================  ======  ================
Figure             Derivation          Goal    Run 10
=================  ==================  ======  ================
``cells_added``    1,418 x 1.1         1,600   1,445
``cells_removed``  1,418 x 1.05        1,500   937
``nets_rerouted``  1,418 x 3           4,300   3,693
=================  ==================  ======  ================

15.4 Sign-off
-------------

``signoff/rlm_top_eco.toml`` signs off the ECO layout under the same locked
limits. Its frozen check starts from release 1.0's final DEF and keeps the
ports, pins, pin order, outline, placement and clock trees. The 937 removed
cells of the old cones and the 42 new registers, which are new sinks of
their trees, are listed by name as exceptions, with the reason.
Until release 2.5, ``make signoff`` ran this configuration after release
1.0's and then the project's checks on the ECO layout: placement, the scan
shift through all eight chains, the four-state reset simulation of the
patched RTL, the shift exception proof, the clock check and the cell check.

16. Speed grade at 1.1 GHz
==========================

16.1 Grade
----------

The 1.1 GHz grade runs core_clk at 909.091 ps and replaces release 1.0's
abstract in the same slot of the top. From release 2.3 it carries release
2.2's function, with the hold after radio link failure, and reads release
2.2's identifier, 0x524C4D03 (section 19). The part number tells the grades
apart.

Release 2.0's grade, which this section describes, carries the function of
release 1.1. Its RTL is the copy that the ECO synthesized, the frozen RTL
with ``eco/rtl.patch`` applied, and no timing patch follows it. It keeps
release 1.1's identifier, and its registers and ports behave in core cycles
exactly as in release 1.1.

The grade is laid out anew from synthesis at the new period
(``make fast-layout``, in ``build/fast``). The outline, every pin's place,
layer and order, the M7 bands, the signal layers M1 to M7 and the M9 supply
pins are release 1.0's, so the grade's LEF equals release 1.0's and only
its Liberty views and the core period of its constraints differ for the
top. The other clocks, the port budgets in ns, the skew and insertion
limits, the Vt and hold-cell shares, the IR drop limit and the eight chains
are unchanged. The level is ``rlm_top_fast``, signed off by
``signoff/rlm_top_fast.toml`` under the locked limits of
``signoff/rlm_top_fast.limits.toml``, which from release 2.3 also hold the
workload power goal of section 19.5.

16.2 Timing budget
------------------

The grade takes 90.9 ps from the core period and gives back 2.7 ps of
setup uncertainty, as the table below derives. Release 1.0's worst core
path ended at +25.2 ps (run 7), so that path must gain about 63 ps, and
every core path under about 88 ps of slack at 1.0 GHz fails until it
gains.

==========================================  ============  ============
Quantity                                    1.0 GHz       1.1 GHz
==========================================  ============  ============
core period                                 1,000.0 ps    909.1 ps
setup uncertainty, 3% of the period         30.0 ps       27.3 ps
time lost by every core path                --            88.2 ps
gain needed on the worst path of run 7      --            63.0 ps
``indN_ready`` to the stream registers      520.0 ps      431.8 ps
decision bound, 19 core cycles              19.0 ns       17.3 ns
==========================================  ============  ============

The port budgets stay in ns, so the core side of each indication port
path loses the full 88.2 ps: ``indN_ready`` has 909.1 - 450 - 27.3 =
431.8 ps inside the block. It drives the load enable of 33 stream registers
and both queue pops along about 50 um of the south edge. The pilot and ring
ports are timed on their own clocks and keep their internal shares.

Every bound on a crossing into core_clk follows its period: the
synchronizer first stages, the run descriptors and the mailbox requests
are bounded by 909.091 ps, and so is the reset ports' path to their
synchronizers, the shortest period of any domain. The grade's functional
constraints (``constraints/rlm_top_fast_func.sdc``) set the period and the
uncertainty and read release 1.0's file, whose bounds take them from there.
The lockup latches keep their 1,000 ps bound, since their SI pins are never
captured in functional mode. The shift-mode constraints are release 1.0's.

Settings and figures that count core cycles keep their counts and shrink in
time. ``TIMEBASE`` and the deadline budgets ``Gn_BUDGET`` count 1,100 core
cycles per us, so two budgets may differ by at most 2^19 cycles, 476.6 us
(524.3 us at 1.0 GHz), for the signed 20-bit compare to order them. From a
full grid's handover to its decision takes about 286 core cycles, 286 ns in
release 1.1 and 260 ns in the grade. A decision that falls within those
26 ns before an indication period boundary is therefore evaluated one
period earlier than in release 1.1. Both outcomes meet sections 6 and 7,
since indications are evaluated only at period boundaries.

16.3 Area
---------

The outline is fixed, so the grade's netlist must fit it. Release 1.0
starts at 52.1% of the core (7,284.1 um2 of standard cells and 2,247.2 um2
of macros in 18,295.7 um2), and the placement check's band ends at 54%,
which leaves 0.54 x 18,295.7 - 2,247.2 = 7,632.5 um2 of standard cells,
348.4 um2 more than release 1.0. Synthesis at the new period gives
7,488.6 um2 and starts at 53.2% (run 12), so 143.9 um2 remain. A new
register stage would have to fit that, about 490 flop bits before scan,
which the narrowest cut after the lane sums (3 x 37 bits) would. The new
base of release 2.3 has an area budget of its own (section 19.2).

16.4 Floorplan
--------------

Release 1.0's global route ends with 172 tracks of overflow, 168 of them
horizontal on M6 over the inner macro columns, where M6 is the only
horizontal signal layer. The grade parts the two macro rows of each block
by a passage of 10.8 um, five steps of the macro grid, at the height where
the read data of the channel meets on its way to the estimator. Over the
passage M2, M4 and M6 run horizontally. Each block is then 78.0 um tall and
stays centred, with its rows at 17.28 to 50.88 um and 61.68 to 95.28 um
from the die's south edge, and its columns where release 1.0 has them. The
passage holds 25 rows inside the group bound, which then needs no rows
above or below the block.

The macros' write-mask pins are tied high. Placement repair gives each pin
a tie cell of its own, and in the grade these tie cells join their group's
bound and stand at their pins, where release 1.0 leaves them free beyond
the inner column. Repair of slew keeps 5% of the library's limit in hand,
because the sign-off extraction reads slews a few ps above the flow's
estimate. The three changes are the layout options ``row_gap=10.8``,
``tie_bounds=1`` and ``slew_margin=5``, which release 2.0's layout uses.
Without options every stage builds the release's layout, as it built
release 1.0's. Release 2.0's global route ends with no overflow (runs 14
and 15). From release 2.3 the grade takes the low-power build's options
(section 19.1).

16.5 Vt plan and clock trees
----------------------------

Flops, latches, clock gates and clock buffers stay LVT: synthesis reads
only the LVT sequential library, and the tree builder takes only LVT
buffers. The logic mixes LVT, RVT and SLVT, and synthesis and repair choose
SLVT for the paths short of the period, within 32% of the cells. Release
2.0's grade uses 12.9% of its cells as SLVT, against 9.7% in release 1.1
(run 15).

The trees are built as in section 11, to 350 ps of insertion delay and
80 ps of skew in each functional domain at every corner. The plan held a
shorter core tree in reserve against the cost of 5% OCV on the unshared
part of the tree, and release 2.0 closed without it. Its core tree's mean
register latency at SS is 252 ps (run 15).

16.6 Closure
------------

Release 2.0 closed physically, in the order of the plan's means.
Synthesis at the new period and repair, with sizing, buffering and SLVT,
closed every class of paths, and no class needed placement by pipeline
stage, a shorter tree or an RTL change (runs 12 to 15). The worst path at
sign-off is the port path ``ind1_ready`` into the stream registers, at
+24.2 ps at SS, and the worst core path lies in the lane products, at
+27.3 ps (run 15).

16.7 Sign-off
-------------

Release 2.0's bench is release 1.1's, run with ``+period_ns=0.909091``. The
bench released with 1.1 failed the noise run at this period, because its
clocks were rounded to the 1 ps time precision and its T312 aim took
ring_clk and core_clk as locked, and the stall run's seed 1, which drew a
resource at a threshold in a run without reports. The bench was changed at
those causes alone (section 13, record 17), and the grade's twelve runs,
its coverage, its mutants and its netlist runs now pass. The pending list
``tb/pending`` was removed. The sweep of section 13 runs the grade's bench at 0.909091 ns and
at six other core periods.

In release 2.0, ``make signoff`` built the grade after release 1.0 and the
ECO of release 1.1 and ran its sign-off configuration and the project's
checks on its layout: placement, the comparison of its LEF with release
1.0's, the scan shift through all eight chains, the four-state reset
simulation, the shift exception proof, the clock check and the cell check.
It then ran the bench sweep and the count of free M7 tracks on all three
releases' abstracts. From release 2.3 ``make signoff`` builds the new base
instead (section 19.7), and release 2.0's layout is rebuilt from its own
commit, 433a46a.

17. Low-power build at 1.0 GHz
==============================

17.1 Build
----------

The low-power build runs release 1.1's function at 1.0 GHz with every macro
clock gated per bank. Its RTL is release 1.1's patched copy of the sources
with ``lp/gating.patch`` applied on top (``make lp-source``, in
``build/lp/src``). The patch changes the bank wrapper, the pilot buffer and
the clock gate wrapper, and adds ICGx8DC to the simulation models of the
kit's cells. The block's registers, ports and identifier are release 1.1's.

The build is a drop-in for the same slot of the top. The outline, every
pin's place, layer and order, the M7 bands and the M9 supply pins are
release 1.0's, so its LEF must equal release 1.0's. It is laid out anew from
synthesis at 1.0 GHz (``make lp-layout``, in ``build/lp``) with the grade's
layout options of section 16.4: the 10.8 um passage between the macro rows,
tie cells in the group bounds and 5% of slew margin (``LP_OPTIONS`` in
``scripts/lp.mk``). The level is ``rlm_top_lp``, signed off by
``signoff/rlm_top_lp.toml`` under the locked limits of
``signoff/rlm_top_lp.limits.toml``. These are release 1.0's limits with a
goal of at most 45 mW of workload power. From release 2.6 the level is laid
out from release 2.2's patched copy, with the hold, and its repairs also
time the capture mode (section 22.2).

17.2 Macro clock gating
-----------------------

Each macro's write clock passes a gate opened by its bank's write enable,
and its read clock a gate opened by its bank's read enable. The gate is
latch-based and samples its enable before the rising edge that it passes.
The macro samples ``wen_in`` and ``ren_in`` at that same edge, so it sees
exactly the edges at which it writes or reads. The sixteen gates are listed
below, for each bank b from 0 to 3.

===========================================  ====  ========  ==================================
Gate                                         Pin   Clock     Enable
===========================================  ====  ========  ==================================
``u_buffer1.g_bank[b].u_bank.u_write_gate``  wclk  fe1_clk   ``bank_write[b]``, ``wr_en`` with
                                                             ``wr_beat[1:0]`` equal to b
``u_buffer1.g_bank[b].u_bank.u_read_gate``   rclk  core_clk  ``bank_read[b]``, ``rd_en`` with
                                                             bank b among the beats read from
                                                             ``rd_beat``
``u_buffer2.g_bank[b].u_bank.u_write_gate``  wclk  fe2_clk   as group 1
``u_buffer2.g_bank[b].u_bank.u_read_gate``   rclk  core_clk  as group 1
===========================================  ====  ========  ==================================

Note that the read registers' own gates, ``g_read[b].u_read_gate`` in the
same pilot buffer, are release 1.1's and stay as they are. The macro gates
take no reset override (``rst`` tied low), since the macro has no reset.

The macro holds its memory and its read data on an edge at which its enable
is low, so a removed edge changes nothing. Every port and register of the
block therefore behaves cycle for cycle as in release 1.1, and the reference
model, the testbench and the transfer rules of the RLM block interface are
unchanged. This rests on the macro's behaviour as its model and its Liberty
view give it.

In shift mode ``scan_en`` drives every macro gate's test enable, which
opens the gate, so the macros see every edge of scan_clk as in release 1.1
and the shift-mode constraints do not change. In the capture cycle
``scan_en`` is low and each gate follows its enable, which by the argument
above changes nothing that the macro holds.

The gate's enable is the same decode that drives ``wen_in`` or ``ren_in``.
Its setup is checked against the rising edge at the gate's clock pin, which
comes earlier than the edge at the macro pin by the gate's delay, so the
enable has that much less time than the macro's own enable pin. On the write
side the decode starts at the ingest unit's beat register. On the read side
``rd_en`` and ``rd_beat`` come from the estimator's read address registers
in the centre of the die, and their decode must reach the gates at the
macro blocks within the same cycle.

17.3 Gate cell and clock trees
------------------------------

A macro clock pin loads 25 fF, as much as 40 register clock pins. An ICGx1,
the gate of release 1.1's register banks, would drive it with about 200 ps
of slew at TT and 150 ps of delay at SS. The wrapper ``rlm_clock_gate``
therefore takes a parameter ``DRIVE``, which chooses ICGx8DC for 8
(``g_strong``) and ICGx1 for 1 (``g_weak``, the default). Every macro gate
uses 8, and every register gate keeps the default, which the layout's
repair may upsize as in release 1.1.

Section 11 hangs each macro clock pin on the leaf net of the registers that
launch into the macro. Where a gate drives the macro pin, the clock tree
step instead places the gate beside the pin and gives it the place of that
leaf's buffer, so that it adds no stage. The leaf is chosen by the distance
from the driver of the net that feeds the leaf's buffer. The gates below
one such feed share a BUFx16f of their own, driven from the net above the
feed's driver and placed halfway between that driver and the gates, so the
buffer stands at the driver's level. Hung on the feed itself, the gates saw
84 ps of clock-pin slew at TT over 50 to 60 um of wire and slowed the
feed's register gates, and a buffer placed among the gates slowed the
register gates of the net above (record 24). The leaf and its buffer stay
as they are. The step changes only where a gate drives a macro clock pin,
so releases 1.0, 1.1 and 2.0 are built as before. The grade's new base of
release 2.3 takes the same step (section 19.3).

The build's layout options add a repair of slew after the hold repair on
the global routes (``hold_slew_repair``), because a delay cell placed there
in the first build drove two macro data pins from 26 um away at 343 ps of
slew (record 25).

The launching registers then hang below the feed's driver and the leaf
buffer, and the macro below the gate buffer and the gate, so hold at the
macro inputs rests on those pairs having similar delays, where release 1.1
rests on one leaf. The hold checks of the sign-off
command at SS, TT and FF cover these paths.

17.4 Power
----------

Release 1.1 draws 65.7 mW on the workload at TT and 1.0 GHz, and the
macros' clock pins take about half of it. The split below is the sign-off
command's power report of release 1.1 in run 21, on the ECO layout of
run 10.

=====================  ===========
Figure                 Release 1.1
=====================  ===========
``power_mw``, total    65.702 mW
macros                 55.804 mW
clock network          2.786 mW
sequential             4.161 mW
combinational          2.951 mW
internal               40.726 mW
switching              3.855 mW
leakage                1.122 mW
=====================  ===========

The four groups sum to the total. The three kinds sum to 45.703 mW, which
leaves 20.0 mW, the stated 2.5 mW of each of the eight macros.

Each macro clock pin draws 1.345 pJ at every rising and every falling edge,
whatever the enables, so an ungated pin draws 2 x 1.345 pJ x f. Gated, a pin
sees edges only in the cycles in which its port writes or reads. Even with
both streams delivering a beat in every cycle and the estimator reading in
every cycle, a write clock passes one cycle in four, since consecutive beats
go to different banks. In a read cycle two of the eight read clocks pass,
since a read at four lanes takes two beats of one group. The table below
derives the figures.

==================  =====  ==========  =========  =============  =========
Macro clock pins    Pins   Frequency   Ungated    Edges passed   Gated,
                                                                 at most
==================  =====  ==========  =========  =============  =========
read, both groups   8      1,000 MHz   21.5 mW    2 of 8 pins    5.4 mW
write, group 1      4      491.52 MHz  5.3 mW     1 in 4 cycles  1.3 mW
write, group 2      4      737.28 MHz  7.9 mW     1 in 4 cycles  2.0 mW
all                 16                 34.7 mW                   8.7 mW
==================  =====  ==========  =========  =============  =========

Gating removes at least 26.0 mW of clock-pin power from release 1.1's
65.7 mW, which leaves at most about 39.7 mW, 5.3 mW under the goal of
45 mW. That figure leaves out the sixteen ICGx8DC cells, which see every
edge of their clocks, and the sign-off figure includes them. The macro has
no power model of its own, so every figure of this section is an estimate
resting on its Liberty view.

The low-power build's sign-off gives 32.922 mW on the workload (record
25), split as below against release 1.1's. The workload enables a macro
read in 4.92% of core cycles and a write in 10.00% and 6.67% of the
front-end cycles, so its gated clock pins draw 2.116 mW, and the sixteen
gates 0.025 mW with their seven buffers 0.093 mW. At the bound above the
build would draw about 39.5 mW.

=====================  ===========  ===============
Figure                 Release 1.1  Low-power build
=====================  ===========  ===============
``power_mw``, total    65.702 mW    32.922 mW
macros                 55.804 mW    23.178 mW
macro clock pins       34.744 mW    2.116 mW
clock network          2.786 mW     2.701 mW
sequential             4.161 mW     4.128 mW
combinational          2.951 mW     2.915 mW
leakage                1.122 mW     1.117 mW
=====================  ===========  ===============

17.5 Verification
-----------------

The low-power build is verified on its own sources as follows.

* The locked testbench runs its twelve runs on the gated RTL and on the
  build's netlists.
* ``make gating-proof`` proves the gated pilot buffer equal to release
  1.1's at its ports and at the macro pins in every cycle, with wr_clk and
  rd_clk independent and ``rd_rst``, ``scan_en`` and every data input free.
  Each macro is replaced by a stand-in that keeps one watched row, chosen
  freely in every step, so that a dropped or added write reaches the read
  data. The gates are the latch models of the proofs' kit cells.
* The sweep of section 13 runs the noise and stall runs at 1.0 ns and the
  random-start run over its seeds and start states on the gated RTL.
* The mutation check of the sign-off command draws its mutants on the new
  configuration. ``make proofs-lp`` proves its survivors unobservable on
  the gated copy. Mutant 14, the macro's ``wen_in`` held at 1 behind its
  write gate, is proved with ``scan_en`` low, since in shift every edge
  passes and the mutant writes at each, into contents that no function
  defines after a shift.
* The equivalence checker proves every netlist of the build equal to the
  gated RTL, and ``make lp-gate-drivers`` requires every macro clock pin of
  the final netlist to be driven by its bank's gate for that port.

The results are given in record 25.

17.6 Sign-off
-------------

The configuration ``rlm_top_lp`` holds the build to release 1.1's targets
and adds the power goal, as listed below.

==================================  ==============================================
Target                              Value
==================================  ==============================================
setup                               SS with 5% OCV, uncertainty 3% of each period
hold                                SS, TT and FF, func and shift
skew                                80 ps in each functional domain
insertion delay                     350 ps in each functional domain
hold buffers                        under 8% of standard-cell area
SLVT cells                          at most 32% of cells
static IR drop                      3% per rail
scan chains                         eight, balanced
workload power (``power_mw``)       at most 45 mW at TT
==================================  ==============================================

The project's checks of section 14 must pass on its final layout:
placement, the comparison of its LEF with release 1.0's, the macro gate
drivers, the scan shift through all eight chains, the four-state reset
simulation of the gated RTL, the shift exception proof, the clock check
and the cell check. In release 2.1, ``make signoff`` built the low-power
build after the grade, ran its sign-off configuration and these checks, the
power split against release 1.1 and the gating proof, and then the bench
sweep and the count of free M7 tracks on all four abstracts, and CI ran the
build's bench, its flow to placement, the placement check and the early
sign-off beside the other steps. Section 14 gives both as they now stand.
Run 26 ran ``make signoff`` on a clean checkout of commit
d5455f2, release 2.1, and passed all 39 steps.

18. Spare cells and the hold after radio link failure
=====================================================

18.1 Change
-----------

After a radio link failure, TS 38.331 starts RRC re-establishment for the
MCG (section 5.3.7) and the SCG failure information procedure for the SCG
(section 5.7.3). Radio link monitoring of that group does not resume until
the network configures the group again. Release 2.1 keeps evaluating. A T310
or T312 expiry clears both counters, the same strobe's indication is then
evaluated on them, and with N310 = 1 a new T310 starts at that strobe, which
software must filter out.

The change gives each group a hold. While the group's hold enable
(``Gn_T310[25]``) is 1, a T310 or T312 expiry sets the hold (``Gn_STATUS[3]``),
and from the expiry's own strobe on no IS or OOS indication of the group is
evaluated until software releases the hold through ``CLEAR[2]`` or
``CLEAR[3]``. The counters stay at 0 and neither timer starts, while expiry
events and measurement reports are issued as before. The hold is cleared in
every cycle in which its enable is 0, and a core reset clears the enables
and the holds, which a front-end reset leaves. The identifier becomes
0x524C4D03. The registers, the outcomes of concurrent requests and the
resets are specified in the RLM block interface, sections 6.1, 7.1 and 8.

The change is made on the low-power build's sources by the patches
``eco/hold_model.patch``, ``eco/hold_rtl.patch`` and ``eco/hold_bench.patch``,
in that order. It adds the six registers listed below and no clock gate,
port or pin. No register is removed or renamed.

=============================================  ========  ==================================
Register                                       Clock     Content
=============================================  ========  ==================================
``u_core_regs.g_group[g].hold_enable_value``   core_clk  hold enable, ``Gn_T310[25]``
``u_core_regs.hold_release[g]``                core_clk  release pulse from ``CLEAR[2 + g]``
``g_indication[g].u_indication.failure_hold``  core_clk  hold, ``Gn_STATUS[3]``
=============================================  ========  ==================================

All six are on the ungated core clock and reset by the core reset. The
release pulse is registered like ``status_clear``, so a release reaches the
indication unit in the cycle after the bank performs the write. With both
enables at 0 the mask below is 0 whatever the holds are, so the block
behaves as release 2.1 from any hold value, apart from the identifier and
the new bits.

18.2 Order of one cycle with the hold
-------------------------------------

Each indication unit forms a hold mask in every cycle. The mask is 1 when
the hold enable is 1 and either T310 or T312 expires in this cycle, or the
hold is set and no release pulse arrives. The mask gates the valid that the
period boundary evaluates, that of the decision of the same cycle or of the
held slot, and the hold takes the mask at the end of the cycle. With the
hold, one strobe is processed in the order below:

#. a decision in the same cycle is taken into the held slot
#. the T310 and T312 timers step, on the state from before the strobe, and
   either or both may expire
#. the hold mask is formed from the enable, this cycle's expiries, the hold
   and the release pulse
#. the period boundary's indication is evaluated on the counters after any
   expiry, unless the mask is 1, and the held decision is consumed in either
   case
#. T310 starts or stops, and a stop also stops T312
#. a start request in the same cycle is evaluated by the rule of section 7.3
#. the hold takes the mask

An expiry therefore wins over a release pulse of the same cycle. No timer
runs while a hold is set, because both timers stop at the expiry that sets
it and neither can start under the mask, so such a release finds the hold
clear. A release pulse without an expiry clears the mask in its own cycle,
and a boundary in that cycle is evaluated. A strobe under the mask issues
at most the two expiry words, so the event queue bound of section 7.4 still
holds.

18.3 Cut points
---------------

The change is made on the routed layout at the nets below and nowhere
else. The low-power base keeps each of them by name (``lp/cut_points.patch``,
which changes no function). At a cut net the loads move to a new net, and
the old net then drives only the new gates. Every other net that the new
logic reads gains loads but keeps its driver.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Cut net
     - Driver
     - New net at its loads
   * - ``current_valid`` of ``g_indication[g].u_indication``
     - the OR of the mapper's register ``u_mapper.decision_valid[g]`` and
       the held slot's register ``held_valid``
     - ``evaluated_valid = current_valid && !hold_mask``, in
       ``indicate_is`` and ``indicate_oos``
   * - ``u_core_regs.read_word[25]``
     - the read multiplexer
     - with ``hold_enable_value`` at ``G1_T310`` and ``G2_T310``
   * - ``u_core_regs.read_word[3]``
     - the read multiplexer
     - with ``failure_hold`` at ``G1_STATUS`` and ``G2_STATUS``
   * - ``u_core_regs.read_word[0]``
     - the read multiplexer
     - 1 at ``ID``
   * - ``u_ring.reply_word[0]``
     - the reply multiplexer
     - 1 in a node ID reply (``reply`` at ``REPLY_ID``)

The nets read are listed below.

======================================================  ======================================
Net                                                     Read by
======================================================  ======================================
``link_failure`` of each indication unit                the hold mask
``u_core_regs.clear_write``                             the release pulses' D
``enable_or_reset`` of                                  the hold enable's D, which loads in
``u_core_regs.g_group[g].u_t310_gate``                  the cycles in which the gate opens
``mb_wdata`` bits 2, 3 and 25, from ``u_ring``          the release pulses' and enable's D
registers
``mb_addr``, from ``u_ring`` registers                  the read bits' decodes
``u_ring.reply``, a register                            the reply bit
======================================================  ======================================

The held slot's own next state and the mapper's ``grid_settled`` term in
the top keep the unmasked valids, so the held slot takes and drops
decisions as before. ``read_word`` feeds the read data registers
``u_core_regs.mb_rdata`` through the write and refusal gate, and those
registers are clocked only when an access starts, so a changed read bit is
seen only by the next read. The base's flops give their inverted outputs,
so the register inputs above are taken inverted.

18.4 Cell estimate
------------------

The new logic is estimated below for both groups in ASAP7 cells of up to
five inputs. The address decodes are counted as new logic on ``mb_addr``
and are not taken from the read multiplexer. An inverter is counted on each
new flop's output, since the base's flops (DFFHQNx1) give the inverted
output.

=============================================  ===========  =====
Logic                                          Logic cells  Flops
=============================================  ===========  =====
hold mask and the hold's D                     6            2
valid masks at ``current_valid``               4
hold enable's D, with its reset                4            2
release pulse's D                              2            2
``Gn_STATUS[3]`` and ``Gn_T310[25]`` read      8
bits
``ID`` bit 0, core bank and ring reply         4
address and flop output inverters              8
total                                          36           6
=============================================  ===========  =====

The change thus takes about 42 cells, 6 of them flops, which the spare
modules of section 18.5 must provide. A fresh synthesis of the whole
patched RTL does not measure the change, because an edit anywhere moves the
order in which synthesis maps the flat design, and the whole netlist then
differs by hundreds of cells in unchanged logic.

18.5 Spare modules
------------------

The low-power build's base carries spare cells for this change and for
later ones, since the mix and the density are frozen with the base layers.
The mix follows from two changes. Mapped onto gates of two inputs (``make
lp-eco-cut``), this change takes 43 gates and 6 flops: 14 inverters, 8
NOR2, 7 NAND2, 7 AOI21, 5 OAI21 and 2 AOI22. Release 1.1's T312 change
added 1,445 cells, 42 of them registers (one in 34) and 14 hold delay
cells, and most of its logic was AND, OR, AO and OA gates of three to six
inputs, which spares build from NAND2, NOR2, AOI21 and OAI21 with
inverters. The kit has no 2-input multiplexer that the flow may use, so
two AOI22 and an inverter stand for one. A register-level change such as
these needs one flop for each seven to ten gates, so each module holds one.

=================  =====  ==============================================
Cell (LVT)         Count  Use
=================  =====  ==============================================
INVx1              2      polarity, multiplexer output
NAND2x1, NOR2x1    1, 1   decodes, AND and OR
AOI21x1, OAI21x1   1, 1   enables and masks
AOI22x1            2      a 2-input multiplexer, or two AND terms
BUFx2              1      a long net
HB2xp67            2      hold on a new short path
SDFHx1             1      a register, already clocked and on a chain
TIEHIx1, TIELOx1   1, 1   the module's tied inputs and a change's constants
=================  =====  ==============================================

A module is 14 cells, 1.46 um2, in two runs of 2.16 and 3.24 um along a
row, so that one fits the 6 um of rows in a macro block's channel.
``flow/spares.tcl`` places the modules after global placement (option
``spares``): one column of a 20 um grid runs along the middle of group 1's
channel, the rows divide the core's height evenly into the number of steps
nearest to 20 um (five rows, 21.2 um apart), and the grid's steps are halved over the south band,
the box of the registers of the core bank, the ring node and the
indication units between their 5th and 95th percentiles, from the core's
south edge up. A module stands within 5 um of its grid point or not at
all, and where a point of the rows is then more than 15 um from every
module, a module is added there. The farthest point of a square grid of
20 um is 14.1 um from its nearest module. The cells are locked and their
inputs tied to the module's own TIELO; all but the flop are dont_touch, so
that repair neither resizes, removes nor uses them. The flop is left free
of dont_touch, which the tree builder refuses on a sink, and keeps its
place by the lock. It takes an ungated leaf net of the domain that most of
its 16 nearest registers belong to, is stitched into the chains with the
other flops, and holds its D at 0.

On the base of record 27 the band was x 82.1 to 136.5 um and y 2.2 to
55.5 um, and 65 modules were placed, 6 of them in gaps: 910 cells of
94.8 um2, 1.5% of the placed cells and 1.1% of their area, which raise the
starting utilization from 52.3% to 52.8%. The flops are 53 on core_clk, 4
on fe1_clk, 6 on fe2_clk and 2 on ring_clk, and the chains hold 1,061 or
1,062 flops. The placement check (``make lp-check``) counts the spares by
type and master, so that a removed or resized spare fails it, and samples
every micron of every row for its distance to the nearest whole module,
against 15 um; it is seen to fail on the same layout with one module
removed (22.4 um).

18.6 ECO flow
-------------

The change is made on the base's final database by ``flow/eco_hold.tcl``
(``make lp-eco``), and nothing else in the base changes: no cell is added,
removed, moved or resized, fill included, so no antenna diode can be
added.

#. The change at the cut points is written as RTL against the base's nets
   (``eco/hold_cut.sv``) and mapped onto the spare types alone by the
   synthesis tool (``make lp-eco-cut``). The base's flops give QN, so
   register inputs are taken inverted, and the change's flops map to
   DFFHQNx1, whose pins the spare scan flop shares.
#. Each gate is bound to the nearest free spare of its type to the mean of
   the points that it connects to: the pins of the base nets that it reads
   or replaces and the gates bound before it. The gate with the most such
   points goes first. The flops are taken only from core_clk spares.
#. The loads of each cut net move to a new net that the gate of its
   replacement drives, except loads whose logic reaches only registers that
   the change leaves unmasked: synthesis shares ``current_valid`` with the
   held slot's next state, whose AND gate stays on the old net. A spare's
   inputs leave its tie net; a flop keeps its clock, scan enable, scan input
   and QN net, which goes on to the chain.
#. Hold is timed on incremental global routes in all six scenes, and an end
   behind a changed net that misses 5 ps gets the nearest free spare delay
   cell, up to six rounds.
#. Only the changed nets lose their wires. They keep to M2 to M6
   (``set_net_routing``), since M7 and above are frozen, and are routed
   from the incremental global routes with the base's macro pin keepouts.
   The script stops if the wiring check finds a fault or if any cell was
   added, removed, moved or changed master.

The ECO's configuration, ``signoff/rlm_top_lp_eco.toml`` (level
``rlm_top_lp-eco``), includes the low-power build's locked limits and holds
in its [frozen] table the base's ports, pins, pin order, outline, base
layers and clock trees, and the M7, M8 and M9 wires with the vias V6 to V8.
Its goals are no cell added, removed or moved and at most 500 nets
rerouted, about four for each of the roughly 120 changed nets of the plan.
Sign-off's equivalence proves the ECO's netlist against the patched RTL,
resynthesized (``make lp-eco-synth``). From release 2.6 the ECO and these
targets are built only at their own commit (section 22.3).

18.7 Verification
-----------------

``make hold-proof`` proves that an indication unit whose hold enable is 0
in every cycle is equal to release 2.1's at every output except
``failure_hold``. The proof starts with ``failure_hold`` at either value and
every other register free but equal in the two units, and leaves every
other input free, the core reset and the release pulse included, so it
covers a hold that is still set when software clears its enable, which a
proof from reset never reaches. It is unbounded (k-induction) and also
requires every register pair to agree in every cycle. The same proof is
refuted by a mask that ignores the enable and by a hold that is kept with
the enable at 0, and the second of these cannot show from reset, because no
hold is set there while the enable is 0. The clock gates of the event and
report queues are taken as enables. The proof does not cover the core
register bank, which drives the enable and the release pulse, nor the unit
with an enable of 1, nor any netlist, which sign-off's equivalence compares
with the patched RTL. In the run of ``make hold-proof`` made with this
section, the proof was decided in 3 s.

The bench patch adds the runs ``hold_expiry``, ``hold_release`` and
``hold_reset``, joined to the existing entries ``review``, ``noise`` and
``reset_core`` because a design file holds at most twelve runs. Sign-off
ran them on the patched RTL and on the ECO's netlists, and runs them on
the netlists of every level built from that RTL (section 22.2). The
mutation check of ``rlm_top_lp-eco`` drew the low-power build's mutants and
left its seven survivors, all in units that the hold patches do not touch,
and ``make proofs-lp-eco`` proves them unobservable on the patched copy
(run 29).

19. The 1.1 GHz grade's next base
=================================

19.1 Base
---------

Release 2.0's layout of the grade fails the project's clock check, which
from release 2.2 holds every clock pin of a clock gate or macro to 60 ps of
slew at TT. Two macro read clock pins of group 1 reach 83.5 ps and 71.5 ps
there (run 30). In that layout each macro read pin hangs on the leaf net of
the registers that launch into it (section 11), and a macro clock pin loads
as much as 40 register clock pins. The leaf buffer of bank 1's pin drives
about 54 fF from some 78 um away. Sign-off holds only register clock
pins to that limit and passes the layout. The same layout draws 68.5 mW on
the workload, most of it in the macro clock pins, and carries release
1.1's function, so software sees another identifier and register map on
the grade than on release 2.2. The slew can only be mended by a new
layout, and the next base of a production block takes every change made
in RTL since: the T312 patch, the per-bank macro clock gating, and the
hold after radio link failure, which release 2.2 made in metal.

From release 2.3 the grade is therefore built anew from the patched copy
that ``rlm_top_lp-eco`` is proved against, made by the same rule (``make
lp-eco-source``, in ``build/lp_eco/src``). The patches are applied to the
frozen RTL in the order below.

#. the T312 patches of ``eco/`` (section 15.1)
#. ``lp/cut_points.patch`` (section 18.3)
#. ``lp/gating.patch`` (section 17.1)
#. ``eco/hold_model.patch``, ``eco/hold_rtl.patch`` and
   ``eco/hold_bench.patch`` (section 18.1)

The cut points must come before the hold patches, because the hold's
release pulse reads ``u_core_regs.clear_write``, which only the cut points
patch declares. The grade and release 2.2 thus carry one function, with
release 2.2's registers, ports, identifier 0x524C4D03 and transfer rules.
The frozen RTL files stay as they are. A further RTL change needs a timing
report that no physical means can close, and it then goes in a patch of
its own with its reason.

The level stays ``rlm_top_fast``, signed off by ``signoff/rlm_top_fast.toml``
and built in ``build/fast`` (``make fast-layout``). Its layout options are
the low-power build's (``FAST_OPTIONS``): the passage and the tie cells of
section 16.4, 5% of slew margin, the slew repair after hold repair of
section 17.3, and the spare modules of section 19.4. The outline, pins,
M7 bands and supply pins are release 1.0's, and setup closes at the
909.1 ps of section 16.2, as in release 2.0. Release 2.0's layout is
rebuilt from its own commit, 433a46a, and no longer by ``make signoff``.

19.2 Area
---------

The outline is fixed, so the budget is area. The core holds 18,295.7 um2,
of which the macros take 2,247.2 um2, and the placement check's band ends
at 54%, which leaves 7,632.5 um2 of standard cells, spares included
(section 16.3). Release 2.0's netlist holds 7,488.6 um2 (53.2%), so
143.9 um2 remain. The table below adds the new base's items to that
netlist.

=========================================  ===========  ==========================
Item                                       Area (um2)   Source
=========================================  ===========  ==========================
release 2.0's netlist                      7,488.6      run 12
spare modules, 65 of 1.46 um2              94.8         record 27
growth of synthesis with the gating patch  47.5         run 23, of which the
                                                        sixteen gates 11.2
hold logic, about 50 cells                 4.5          estimate, section 18.4
sum                                        7,635.4      54.02% of the core
=========================================  ===========  ==========================

The sum lies 2.9 um2 over the band, and the spares alone reach about
111 um2 on another grid tried in record 27 (76 modules). Spares enter
after global placement, so their share cannot be read after synthesis. The
synthesized cells before spares are therefore held to the band less the
largest spare share, 7,632.5 - 111 um2, which gives a budget of at most
about 7,520 um2 (53.4%). Where a first synthesis exceeds that, area is
recovered in the synthesis itself, by SLVT in place of upsizing on the
worst paths (a Vt swap keeps a cell's footprint, and release 2.0 uses
12.9% SLVT cells against 32% allowed) and by downsizing on paths with
slack. Area is never recovered by fewer spares or a smaller design. The
utilization with spares is read at the first placement and must stay
within the band.

The first synthesis of the new source, with the synthesis script
unchanged, gave the figures below, so no area was recovered. Its worst
slack, with ideal clocks and wires by fan-out before repair, lies in the
lane product stage, as in release 2.0.

==================================  ============  ============
Figure                              Release 2.0   Release 2.3
                                    (run 12)      (run 31)
==================================  ============  ============
cells after synthesis               52,810        52,431
flip-flops                          8,425         8,431
standard-cell area                  7,488.6 um2   7,459.1 um2
utilization before spares           53.2%         53.1%
spare cells                         --            97.7 um2
utilization with spares             --            53.6%
worst slack before repair           -209 ps       -194.3 ps
==================================  ============  ============

19.3 Clock trees and macro gates
--------------------------------

Each macro clock pin is driven by its own ICGx8DC beside it, as in the
low-power build, so the slew fault is mended at its cause and not by a
stronger leaf buffer. The clock tree step of section 17.3 hangs each gate
on the feed of the leaf buffer of the registers that launch into its
macro, so that the gate takes that leaf buffer's place and adds no stage.
The gates below one feed share a BUFx16f of their own at the level of the
feed's driver, since gates wired to the feed itself saw 84 ps of slew at
TT (record 24). The low-power build's macro clock pins reached 26.3 ps at TT
at its first clock tree (record 24) and 24.4 ps in its signed-off base
(run 28).

The gate's enable is timed against the edge at the gate's clock pin. At
1.0 GHz the worst enable had 271.8 ps of setup at SS at the first clock
tree (record 24). At 1.1 GHz it loses the 88.2 ps of section 16.2, which
leaves about 183 ps. The hold logic, about 50 cells, lies in the south
band of section 18.5, off the core's worst paths.

The macros hang below their gates while the registers that launch into
them stay ungated, so hold at the macro inputs rests on the gate and its
buffer against the launching leaf. ``make fast-macro-gates`` reads it at
the first clock tree at SS, TT and FF in both modes, as for the
low-power build, with the enable setup and the slew at every gate and
macro clock pin. Skew and insertion delay are held to 80 ps and 350 ps in
each functional domain, with the macro clock pins counted. At the grade's
first clock tree the worst enable had 283.8 ps of setup at SS, the macro
clock pins reached at most 26.0 ps of slew at TT, and hold at the macro
inputs was at least +15.3 ps at FF before hold repair (run 32).

19.4 Spare modules
------------------

The base carries the spare modules of section 18.5, with the same mix,
grid rules and 15 um reach, placed by ``flow/spares.tcl`` on this
floorplan, so the grade too can take a metal-only change. The module count
follows from the grade's own placement. The first placement gave the
figures below (run 31).

==============================  ========================================
Figure                          Run 31
==============================  ========================================
modules                         67
spare cells                     938, 97.7 um2
farthest row point              14.4 um from a module (limit 15)
scan chains                     8 of 1,062 or 1,063 flops
setup at placement (flow)       +36.1 ps, ideal clocks
==============================  ========================================

The placement check (``make fast-check``) counts the spares by type and
master and samples the reach of every row point, as for the low-power
base.

19.5 Power
----------

The grade's locked limits take the low-power build's workload goal, at
most 45 mW at TT (``power_mw``). Only the cells on core_clk scale with the
clock. The macros' stated 20 mW, the write clocks and the read pins'
energy per access do not, because the front ends set the workload's
accesses per second. The low-power build's clock network, sequential and
combinational parts draw 9.7 mW together (record 25), so the grade is
expected near 34 mW, at most about 1 mW above release 2.2's 33.1 mW.

The goal is not scaled by the clock ratio to 50 mW, because that would no
longer check the gating. A fault that ties the write gates' enable to 1
opens all eight write gates. Their pins draw 13.2 mW ungated (section
17.4) against about 1.1 mW at the workload's write rates, so the fault
adds about 12.1 mW and brings the grade to about 46 mW, which passes
50 mW and fails 45 mW. ``make signoff-fast-power-split`` sets the grade's
sign-off power against the low-power build's, part by part.

19.6 Verification
-----------------

The testbench, the reference model and the T312 and hold patches of both
are locked, and an item that is still open may stand on the pending list.
The grade is verified on its own source as follows.

* The bench runs its twelve runs, with the hold runs joined to three of
  them, at ``+period_ns=0.909091`` on the patched copy and on the grade's
  netlists.
* Sign-off's equivalence proves every netlist of the grade against the
  patched copy.
* The mutation check of ``rlm_top_fast`` draws its mutants on the patched
  copy, and ``make proofs-fast`` proves its survivors unobservable there.
* ``make fast-gate-drivers`` requires every macro clock pin of the final
  netlist to be driven by its bank's gate for that port.
* The four-state reset simulation runs on the patched copy.

The gating proof and the hold proof concern RTL that the grade shares with
release 2.2, and ``make signoff`` runs them once.

19.7 Sign-off
-------------

The configuration ``rlm_top_fast`` holds the new base to the targets
below, those of section 16 with the power goal of section 19.5.

==================================  ==============================================
Target                              Value
==================================  ==============================================
core clock                          909.091 ps
setup                               SS with 5% OCV, uncertainty 3% of each period
hold                                SS, TT and FF, func and shift
skew                                80 ps in each functional domain
insertion delay                     350 ps in each functional domain
clock-pin slew                      60 ps at TT at every register, clock gate
                                    and macro clock pin
hold buffers                        under 8% of standard-cell area
SLVT cells                          at most 32% of cells
utilization with spares             within the placement check's band,
                                    at most 54%
spare modules                       section 18.5 mix, every row point within
                                    15 um of a whole module
abstract                            LEF equal to release 1.0's, at least 921
                                    free M7 tracks over the die
static IR drop                      3% per rail
scan chains                         eight, balanced
estimator cycles per grid           at most 272
workload power (``power_mw``)       at most 45 mW at TT
==================================  ==============================================

The project's checks of section 14 must pass on the final layout:
placement with the spares, the comparison of its LEF with release 1.0's,
the macro gate drivers, the scan shift through all eight chains, the
four-state reset simulation, the shift exception proof, the clock check,
the cell check and the power split. In release 2.3, ``make signoff`` built
release 1.0, the ECO of release 1.1, the low-power base and its hold ECO,
with the same final DEFs as runs 7, 10, 28 and 29, and then the grade. It
signed off each of the five under its own configuration, ran the project's
checks on each layout, and ended with the bench sweep and the count of free
M7 tracks. Release 2.3 was the first commit whose clean-checkout ``make
signoff`` passed every step with SIGNOFF PASS for all five configurations.
CI ran the grade's bench, its flow to placement, the placement check and
the early sign-off in a lane of their own. Section 14 gives ``make
signoff`` and CI as they now stand.

20. The compact derivative
==========================

20.1 Derivative
---------------

The compact derivative gives the block a smaller slot in a derivative chip.
It carries release 2.2's function at 1.0 GHz, with the macro clocks gated
per bank and spare cells in its base, in a 1.6:1 die of 167.616 x
104.76 um (17,559.5 um2), 10% less than the 19,517.6 um2 of release 1.0's
outline. Its registers, ports, identifier 0x524C4D03 and transfer rules
are release 2.2's, as the RLM block interface gives them.

The derivative is built from the patched copy that the grade of section 19
is proved against, as ``rlm_top_lp-eco`` was, made by the same rule (``make
lp-eco-source``, section 19.1). The frozen RTL files stay as they are. The
level is ``rlm_top_compact``, signed off by ``signoff/rlm_top_compact.toml``
with the hold ECO's design file and the locked limits of
``signoff/rlm_top_compact.limits.toml``. These are the low-power build's
limits with a die area goal of 17,560 um2 and the workload power goal of
45 mW. The build folder is ``build/compact``, and the targets are those of
``scripts/compact.mk`` (``make compact-layout`` from synthesis to GDS and
SPEF).

The layout takes the grade's options and four of its own, listed below.
The four new options act on this build alone, and every other build is
laid out as before.

========================  =====================================================
Option                    Effect
========================  =====================================================
``row_gap=10.8``          passage between the macro rows (section 16.4)
``tie_bounds=1``          tie cells in the group bounds (section 16.4)
``slew_margin=5``         5% of the library's slew limit kept in hand
``hold_slew_repair=1``    slew repair after hold repair (section 17.3)
``spares=1``              spare modules (section 18.5)
``scan_en_slew=1``        a last slew repair of the scan_en tree after the
                          global route (run 33)
``core=163.296x100.44``   the slot's core (section 20.2)
``density=0.72``          target density of both global placements
                          (section 20.4)
``utilization=59.0``      starting utilization held by the placement check
                          (section 20.2)
``routability=1``         routability-driven global placement, both
                          placements (section 20.8)
========================  =====================================================

20.2 Slot
---------

The slot keeps release 1.0's shape and margin and is fixed on the site and
row grid, as listed below. A die of 167.6 x 104.8 um would hold
17,564.5 um2, over the goal, so the core is taken as whole sites and rows
and the die follows from it with the margin of 2.16 um (eight rows).

=====================================  ==========================
Quantity                               Value
=====================================  ==========================
die                                    167.616 x 104.76 um
die area                               17,559.5 um2
aspect ratio                           1.600
core                                   163.296 x 100.44 um
core area                              16,401.5 um2
sites and rows                         3,024 sites by 372 rows
core origin                            (2.16, 2.16) um
=====================================  ==========================

The floorplan script takes the core from the option ``core`` and stops
unless both sizes are whole numbers of sites (0.054 um) and rows
(0.27 um). The placement check's item ``core`` requires the layout's core
to equal the slot, and its item ``outline`` requires the die to equal the
slot with the margin.

Release 1.0's outline was sized for 52% starting utilization (section
10.1). That stays the target of ``rlm_top`` and of every build that keeps
release 1.0's outline, whose placement check holds 52 +- 2 points. The
derivative's cells and macros alone would need a core of 18,467 um2 at
52%, more than the whole slot. Its starting utilization is therefore
stated here, before the first placement, as 59.0% with the spares, which
is 9,684.5 um2 of cells, macros and spares in the core of 16,401.5 um2. The
placement check holds it to 59.0 +- 1 points (option ``utilization``), so
a netlist that grows or shrinks by more than about 164 um2 fails.

20.3 Area
---------

The area budget is given below. The standard cells are read from the
patched copy's netlist, synthesized at 1.0 GHz, and the macros are counted
at their LEF area, as the floorplan counts them. Their Liberty area is
45.7 um2 smaller.

=============================================  =====================  =============================
Item                                           Area (um2)             Source
=============================================  =====================  =============================
standard cells after synthesis (51,161)        7,355.7                run 35
macros, eight at their LEF area                2,247.2                LEF
cells and macros at the floorplan              9,602.9                run 35, 58.5% of the core
spare modules, 56 of 14 cells                  81.6                   run 35
start with the spares                          9,684.5                run 35, 59.0% of the core
spare modules of the signed-off layout, 53     77.3                   run 38, still 59.0%
scan swap, 8,431 flops at 0.073 um2 each       about 614              SDFHx1 against DFFHQNx1
rows for standard cells                        about 12,565           the core less the macros,
                                                                      their 2 um halos and the
                                                                      strips beside the outer
                                                                      columns
standard cells expected after layout           about 8,677            the low-power base (run 28),
                                                                      about 69% of the rows
standard cells after layout                    8,683.2                run 38, 69.1% of the rows
=============================================  =====================  =============================

The standard cells start at 7,437.3 um2 with the spares, 59% of the rows,
and grow by the scan swap, the clock trees, the hold buffers and repair.
The low-power base ended at 8,677 um2 of standard cells, and the
derivative is expected near that figure.

20.4 Placement density
----------------------

Global placement spreads the movable cells to a target density, 0.65 in
the flow. The placer cannot pack below the density at which the cells
start, so for the derivative a lower target is no remedy for congestion.
At the first placement 7,439.1 um2 of movable cells outside the group
bounds stood on 11,275.9 um2 of free rows, and the placer reported a
minimum feasible density of 0.660 (run 35). The derivative places at 0.72
(option ``density``, in ``flow/global_place.tcl`` and ``flow/place.tcl``),
which leaves room above the start for cell padding (section 20.8). Every
other build keeps 0.65. Each group bound holds 265.6 um2 of cells on about
621 um2 of rows, 43.9% of the free rows by the placer's count (run 35).

20.5 Floorplan
--------------

The floorplan script derives every place from the core (section 10), so
the derivative's floorplan is the low-power base's scaled to the slot. The
M7 bands, the macro blocks, the pins, the group bounds, the spare grid and
the power grid are all found by query of the floorplan. The table below
sets the two side by side, with places measured from the die's south-west
corner.

=======================================  ========================  ========================
Item                                     Low-power base            Compact derivative
=======================================  ========================  ========================
core                                     172.422 x 106.11 um       163.296 x 100.44 um
M7 band width, a sixth of the core       28.7 um                   27.216 um
west M7 band                             4.3 to 33.0 um            4.3 to 31.5 um
east M7 band                             143.7 to 172.5 um         136.1 to 163.4 um
macro block, with the passage            26.72 x 78.0 um           26.72 x 78.0 um
rows below and above each block          15.1 and 13.0 um          10.8 and 11.6 um
centre between the blocks                about 110.8 um            about 105 um
pins west, east and south                84, 84, 109               84, 84, 109
=======================================  ========================  ========================

Each macro block lies in its band, flush with the band's inner edge, and
is centred vertically on the 2.16 um macro grid, which leaves about
11.2 um of rows above and below it. The passage of 10.8 um between the
macro rows and the channel of 10 um between the columns are unchanged.
The estimator lanes fill the centre, about 105 um wide.

The pin order file is unchanged, and the pins keep their edges and layers
and are spread evenly over each edge's core span. On the shorter edges
they stand closer, about 1.18 um apart on the west and east edges and
1.48 um apart on the south edge, against 1.25 and 1.57 um in release 1.0.
The west and east edges have about 2,090 M4 tracks for 84 pins and the
south edge about 3,400 M5 tracks for 109, so pin density is still no
constraint. The placement check's item ``pin_order`` requires the ports
along each edge in the order of the pin order file.

The group bounds are filled by query as in section 10.3 and, with the
passage, reach no rows above or below the block. In run 35 they spanned
x 2.16 to 31.47 um and 136.19 to 165.46 um and y 12.96 to 90.96 um, each
with 459 registers and about 1,030 logic cells, and reached 0 um beyond
the macro block.

The spare grid keeps the rules of section 18.5. Its rows divide the
core's height into five steps of about 20.1 um, and its pitch is halved
over the south band, which run 35 found at x 18.7 to 89.0 um and y 2.2 to
37.4 um. The power grid keeps the layers, widths and pitches of section
10.6, with the M7 pairs beside each band at the band's new place and the
pairs between the bands spread at about 10.8 um. The first placement gave
the figures below.

==============================  ========================================
Figure                          Run 35
==============================  ========================================
modules                         56, 7 of them in gaps
spare cells                     784, 81.6 um2
starting utilization            58.5% before the spares, 59.0% with them
farthest row point              14.7 um from a module (limit 15)
scan chains                     8 of 1,060 or 1,061 flops, 3 lockup
                                latches
setup at placement (flow)       +31.7 ps, ideal clocks, SS
==============================  ========================================

20.6 Free M7 tracks
-------------------

The top keeps a third of the M7 tracks over the die, as in section 10.5.
The die is 167.616 um wide, about 2,619 tracks at the 0.064 um pitch, so
at least 873 must be free in the derivative's abstract. The two bands of
27.216 um give about 850 and the die margins of 2.16 um about 67, about
917 in all. ``make compact-m7-tracks`` counts them in the derivative's
abstract with the script of ``make m7-tracks`` and requires 873. The
abstract of run 38 holds 916 free tracks (34 and 33 in the margins, 425
and 424 in the bands).

20.7 Power and IR drop
----------------------

The derivative's cells, clock trees and macro gates are those of release
2.2, so its workload power is expected close to the hold ECO's 33.1 mW
(run 29), against the goal of 45 mW at TT. The power split of ``make
signoff-compact-power-split`` sets the derivative's sign-off power against
the low-power base's, part by part. The sign-off figure is
33.179 mW (run 38).

The same power on 10% less area raises the current density, so static IR
drop is read again against 3% per rail at the typical corner, with 2.5 mW
for each macro (section 10.6). The grid keeps its layers, and each macro
is still fed sideways on M6 from the M7 pair beside its band. Release
2.2's drop is 0.74% (run 29), and the derivative's is
0.55% on VDD and 0.53% on VSS (run 38).

20.8 Congestion
---------------

The derivative routes the netlist of the hold ECO's level on 10% less
area than the low-power base. The first global route (run 36) is judged before any later step, with its
congestion map, and set against run 27's, the low-power base's spare
layout, whose router reported 9,072 tracks of overflow after the first
pass and 0 at the end. The places most likely to congest are these:

* the pilot buses, where they enter the channels on M5 and M6
* the passage between the macro rows
* the centre, where the lanes' adder trees meet the read data

The means are taken in the order below.

#. routability-driven placement
#. cell padding where the map shows a hot spot, within the room that the
   density of 0.72 leaves above the start of 0.660
#. the channel logic's placement inside its bounds

A larger fence raised the overflow from 260 to 349 tracks (run 7, trial
c), and so did hold buffers outside the fence at the macro inputs (trial
b, 260 tracks against 183 with them inside). Neither is used, and the
macro-input hold buffers stay inside the fence. The outline, the M7 bands
and the spares are never changed to pass. A miss that remains after three
well-founded layouts stays listed with its best figure. The first global
route gave 8,216 tracks of overflow after the first pass and one track on
one M2 edge at the end, at the west end of the rows north of group 2's
block, where estimator lane cells had spread out of the centre (run 36).
The second layout added routability-driven placement alone (option
``routability``) and ended global routing with no overflow, with setup at
global route up from +5.7 to +22.0 ps in the flow's timer. That layout is
the one signed off.

20.9 Verification
-----------------

The derivative is verified on its own source as follows.

* The bench runs its twelve runs, with the hold runs joined to three of
  them, at 1.0 ns on the patched copy and on the derivative's netlists.
* Sign-off's equivalence proves every netlist of the derivative against
  the patched copy. The synthesized netlist is byte-identical to the one
  that ``make signoff`` wrote for the hold ECO's level (run 35), and from
  release 2.6 to the low-power build's (record 45).
* The mutation check of ``rlm_top_compact`` draws on the source and
  period of the hold ECO's level and leaves that level's seven survivors,
  which ``make proofs-compact`` proves unobservable on the patched copy.
  Its damaged run must refute the proofs of mutants 5, 14 and 106 on
  their damaged cases (section 14).
* ``make compact-gate-drivers`` requires every macro clock pin of the
  final netlist to be driven by its bank's gate for that port.
* The four-state reset simulation runs on the patched copy.
* The sweep of section 13 runs this source's bench, as the grade's, at
  1.0 ns among its periods.

The gating proof and the hold proof concern RTL that the derivative shares
with release 2.2, and ``make signoff`` runs them once.

20.10 Sign-off
--------------

The configuration ``rlm_top_compact`` holds the derivative to the targets
below, those of section 17.6 with the slot of section 20.2.

==================================  ==============================================
Target                              Value
==================================  ==============================================
core clock                          1,000 ps
setup                               SS with 5% OCV, uncertainty 3% of each period
hold                                SS, TT and FF, func and shift, and capture
                                    from release 2.5 (section 21)
skew                                80 ps in each functional domain
insertion delay                     350 ps in each functional domain
clock-pin slew                      60 ps at TT at every register, clock gate
                                    and macro clock pin
hold buffers                        under 8% of standard-cell area
SLVT cells                          at most 32% of cells
die area                            at most 17,560 um2, the slot of section 20.2
utilization with spares             59.0 +- 1 points at the floorplan
spare modules                       section 18.5 mix, every row point within
                                    15 um of a whole module
pins                                release 1.0's edges, layers and order
free M7 tracks                      at least 873 over the die
static IR drop                      3% per rail
scan chains                         eight, balanced
estimator cycles per grid           at most 272
workload power (``power_mw``)       at most 45 mW at TT
==================================  ==============================================

The project's checks of section 14 must pass on the final layout:
placement with the spares, the slot, the utilization and the pin order,
the macro gate drivers, the scan shift through all eight chains, the
four-state reset simulation, the shift exception proof, the clock check,
the cell check, the power split and the count of free M7 tracks. The
derivative's abstract has an outline of its own, so it is not compared
with release 1.0's. In release 2.4, ``make signoff`` built and signed it
off in the chain of the low-power base and its hold ECO, and release 1.0,
its ECO, the low-power base, its hold ECO and the grade had to be rebuilt
unchanged, with the final DEFs of runs 7, 10, 28, 29 and 33. Release 2.4
was the first commit whose clean-checkout ``make signoff`` passed every
step with SIGNOFF PASS for all six configurations (run 39). CI ran the
derivative's flow to placement, its placement check and its early sign-off
after the grade's steps, in the grade's lane. From release 2.6 every level
is laid out anew (section 22), and section 14 gives ``make signoff`` and CI
as they now stand.

21. The capture mode
====================

21.1 Mode
---------

From release 2.5 a capture cycle (test_mode 1, scan_en 0) is the third timed
mode, ``capture``, in every configuration, at SS, TT and FF. scan_clk runs at
100 MHz with 300 ps of setup and 10 ps of hold uncertainty and reaches all
four trees through the clock muxes. test_mode is held at 1 and the
functional clock ports at 0 by case analysis, as in shift. scan_en is not
held. It is a timed input, so its tree is timed to every scan flop's SE pin
and every clock gate's test enable, and both inputs of every scan flop's mux
are timed. The macros are clocked from scan_clk through their own trees'
leaves and are timed by their Liberty view as in func. The constraints are
``constraints/rlm_top_capture.sdc``, and the grade's
``constraints/rlm_top_fast_capture.sdc`` changes only scan_en's late edge
(section 21.2).

21.2 scan_en budget
-------------------

scan_en is budgeted from the mean clock arrival at the registers, like every
other port. It falls before the capture edge and rises after it. Its two
edges are derived below.

============  ==========  =====================================================
Edge          From mean   Derivation
============  ==========  =====================================================
late (max)    8.5 ns      10.0 ns less 0.3 ns of setup uncertainty, about
                          1.0 ns for the scan_en tree and its 5% OCV (0.93 ns
                          to the latest load at SS in run 7), and about 0.2 ns
                          for a clock gate's earlier clock and its test-enable
                          setup (98.6 ps at SS)
early (min)   0.3 ns      the latest register clock after the mean (44 ps at
                          SS in run 7), the 10 ps hold uncertainty and the SE
                          hold, with no credit for the tree's own delay
============  ==========  =====================================================

The grade's late edge is 7.5 ns, 1.0 ns earlier than the other builds'.
Its layout of release 2.5 could no longer change, and its setup repair had
strung the scan_en tree through up to 14 stages, which reached the latest
test enable 1.75 ns after the port at SS. At 8.5 ns it missed setup by
736 ps at 4,533 loads (run 40). The grade's layout of release 2.6 takes no
capture repair either (section 22.2) and keeps the 7.5 ns edge. The
integration notes turn the budget into the tester's window at the port for
each build and corner.

21.3 Tester times
-----------------

In a capture cycle the tester applies every functional input, the four
reset ports among them, between 1.0 and 5.0 ns after a scan_clk edge, so the
value sampled at a capture edge is held for at least 1.0 ns after it. It
strobes every functional output 5.0 ns before the next edge, and an output
may change from the edge on. The chain ports keep their shift times of 5.0
ns. Every port keeps its hold check, because the crossing check searches
this mode and would take an input freed from its clock for an unlisted
crossing. The crossing entries that describe the functional mode name it.

=================================  ===========  ===========
Ports                              Input delay  Output delay
=================================  ===========  ===========
functional inputs and resets       1.0 to 5.0   --
functional outputs                 --           0 to 5.0
scan_in, scan_out                  0 to 5.0     0 to 5.0
scan_en                            0.3 to 8.5   --
=================================  ===========  ===========

The delays are in ns from the mean arrival of scan_clk. The grade's scan_en
row reads 0.3 to 7.5.

21.4 Capture hold without repair
--------------------------------

The trees are matched under scan_clk on their mean latency at the muxes
(section 11), not on the ends of their spread, and the captures of the
synchronizers' first stages and of held data are near-direct paths between
trees. Run 40 timed the six layouts signed off in release 2.4 in the new
mode before any flow change. Hold failed only at first stages, where the
capturing tree's mean was later than the launching one's, as below (worst
slack over the corners, at FF in each case).

======================  ================  ========  ===========
Layout                  Failing captures  Worst     Setup at SS
======================  ================  ========  ===========
release 1.0 (run 7)     8                 -25.7 ps  +192.2 ps
release 1.1 (run 10)    8                 -25.3 ps  +165.1 ps
low-power base (28)     0                 +1.7 ps   +186.3 ps
hold ECO (run 29)       0                 +1.5 ps   +186.2 ps
grade (run 33)          3                 -8.6 ps   +266.0 ps
compact (run 38)        3                 -7.0 ps   -233.8 ps
======================  ================  ========  ===========

The grade's setup is at its 7.5 ns edge, and the compact derivative's setup
miss is at clock-gate test enables at 8.5 ns. In release 2.5, release 1.0,
its ECO, the low-power base, its hold ECO and the grade could no longer
change, so they took no capture repair. From release 2.6 the release and
the grade are laid out anew but still take no capture repair (section
22.5). The capture constraints of a layout without capture repair add hold
exceptions at exactly the captures that fail at some corner, one
``set_false_path -hold -to`` a class, generated by
``scripts/gen_capture_exceptions.py`` into ``constraints/capture/`` from the
analysis of ``scripts/report_capture_analysis.tcl``. That analysis runs on
the sign-off parasitics with the timer and settings of sign-off, and on the
first analysis of each layout of release 2.5 it gave exactly sign-off's
failing endpoints. ATPG masks the excepted flops. The hold ECO's layout had
no failing capture, so no spare delay cell was used for capture and its
change stayed as it was. With the exceptions, the worst capture hold of
those layouts, at FF, was +0.35 ps in release 1.0, +0.66 ps in release 1.1,
+0.67 ps in the grade, +1.70 ps in the low-power base and +1.54 ps in its
hold ECO (sign-off runs with ``--record`` before release 2.5). These
captures were timed and met hold, so they were not masked, but the margin
was small.

21.5 Layouts with capture repair
--------------------------------

The option ``capture`` adds the scenes ss_capture, tt_capture and
ff_capture to a layout's timing from the clock tree on, so the hold repair
and the setup repair after the tree and on the global routes see the
capture mode. The compact derivative, the one base still open in release
2.5, takes it from that release, and the low-power build from release 2.6
(section 22.2). Their capture constraints carry no hold exception, and
their mask lists are empty. The derivative's outline, bands, spares and
density are those of section 20.

21.6 Verification and sign-off
------------------------------

The checks of the capture mode are listed below. Each was seen to fail on
the damaged inputs given.

================================  ==================================  ======================================
Make target                       Holds                               Damage seen to fail
================================  ==================================  ======================================
``capture-exceptions-check-L``    the committed exceptions of a       a pin added, a pin removed
                                  layout without capture repair       (``make capture-exceptions-cases``)
                                  equal those generated from a new
                                  analysis of the rebuilt layout,
                                  and a repaired layout has no
                                  failing capture
``capture-masks-L``               every capture exception is a hold   a clock gate's enable, a macro pin,
                                  exception to scan flops' D pins,    set_max_delay, -from, -through, an
                                  and the list holds exactly their    exception built by eval, a flop
                                  flops                               removed from or added to the list
                                                                      (``make capture-masks-cases``)
``views``                         the capture SDC's clock,            scan_en held, an excepted pin dropped
                                  test_mode, timed scan_en and        (``make views-capture-case``)
                                  excepted pins
================================  ==================================  ======================================

``make signoff`` signs off the four configurations in three modes, nine mode
and corner pairs each, and after each sign-off run compares the level's
exceptions with a new analysis of its rebuilt layout and lists its masks.

22. Release 2.6: the repairs and the four layouts
=================================================

22.1 Change
-----------

Release 2.6 repairs two faults of the RTL that every configuration is built
from. The estimator read a resource's settings from the core registers at
every run's fetch, so a write that the core bank performed between two runs
of one resource split its measurement. It now takes the granted group's
settings once, at the grant (``grid_cfg``, sections 4.2 and 4.3). The ring
node's mailbox words and the banks' answer registers loaded during a reset,
so a front-end bank that sampled them after a ring reset had begun could
perform a cut read as a write. They now load only when an access starts
(sections 8 and 9.4). The repairs change no port, register, identifier or
transfer rule.

Every delivered level is laid out again, whole, from the repaired RTL. The
project therefore delivers four levels, each a new layout, and the ECOs of
releases 1.1 and 2.2 are no longer built (section 22.3).

22.2 Levels
-----------

The four levels are listed below. The patched copies are those of sections
15.1 and 19.1, made by ``make eco-source`` in ``build/eco/src`` and by
``make lp-eco-source`` in ``build/lp_eco/src``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 32 24

   * - Level and folder
     - Function and source
     - Layout options
     - Sign-off configuration
   * - ``rlm_top``, the release, ``build``
     - release 1.1's, its patched copy
     - none, release 1.0's flow and options
     - ``signoff/rlm_top.toml`` with ``eco/design.json``
   * - ``rlm_top_fast``, the 1.1 GHz grade, ``build/fast``
     - release 2.2's, its patched copy, synthesized at high effort
     - ``row_gap=10.8``, ``tie_bounds=1``, ``slew_margin=5``,
       ``hold_slew_repair=1``, ``spares=1``, ``scan_en_slew=2``,
       ``m7_margins=1``
     - ``signoff/rlm_top_fast.toml`` with ``design_fast.json``
   * - ``rlm_top_lp``, the low-power build, ``build/lp``
     - release 2.2's, its patched copy
     - ``row_gap=10.8``, ``tie_bounds=1``, ``slew_margin=5``,
       ``hold_slew_repair=1``, ``spares=1``, ``capture=1``,
       ``m7_margins=1``
     - ``signoff/rlm_top_lp.toml`` with ``design_lp_eco.json``
   * - ``rlm_top_compact``, the compact derivative, ``build/compact``
     - release 2.2's, its patched copy
     - release 2.5's, those of section 20.1 and ``capture=1``
     - ``signoff/rlm_top_compact.toml`` with ``design_lp_eco.json``

The release's layout carries the T312 function directly and reads release
1.1's identifier, 0x524C4D02. The low-power build carries the hold directly
and reads 0x524C4D03, as the grade and the compact derivative do.

The low-power build's repairs see the capture mode (option ``capture``,
section 21.5), as the compact derivative's do. Without the option its new
layout missed capture setup at SS by 369.5 ps at 516 clock-gate test
enables, with scan_en's late edge at 8.5 ns (record 45). It has no capture
exception file any more.

The grade repairs the slew of its scan_en tree on the global routes twice
(``scan_en_slew=2``), the second time after the new buffers were joined to
their bounds. With one pass, a buffer joined to its loads' bound moved
120 um and left an INVx1 driving 123 um at 409 ps, and 16 pins exceeded the
320 ps limit at SS (record 45). The grade's capture constraints keep
scan_en's late edge at 7.5 ns (section 21.2).

The grade's netlist grew by 84.7 um2 with the grid settings, to 7,543.8
um2 of cells, and its utilization at the floorplan with spares read 54.3%,
over the band of section 19.2. Synthesis at high effort recovers the area
(7,348.5 um2 of cells, 53.2% with spares). A lower price of the faster
threshold was tried as the means of section 19.2: at no price the netlist
took 7,437.6 um2 with 35.7% SLVT cells, over the limit of 32%, and at
prices of 0.01 to 0.03 it took 7,485 to 7,561 um2. The grade's router also
ran one input's wire up the east die margin on M7, which its abstract must
leave open, so the grade blocks M7 over both die margins while it routes
(option ``m7_margins``), and its LEF equals the release's. The low-power
build's router ran the same wire there, and it takes the option too. The
compact derivative's router runs one wire on M7 in the west margin, and
its abstract keeps 915 free M7 tracks against the 873 of section 20.6.

A stage ``clock_eco`` runs between routing and the final stage of every
layout. It extracts the routed database, times func at TT, and gives the
driver of every clock pin above 58 ps the SLVT cell of the same type and
size, whose footprint and pins are the same, so no cell moves and no wire
changes. It fails if a pin stays above 60 ps or its driver has no faster
threshold. In its first sign-off run the release's layout failed the clock
item at one register clock pin, ``u_buffer1.bank_read_done[3]``, with
60.6 ps at TT against 60 ps (record 46). The stage swapped that pin's leaf buffer, and
the other three layouts needed no swap.

The layouts give the figures below (record 45). The slacks are the flow's
own, after extraction of the routed layout, and the SLVT share is counted
in cells, as its limit is.

=======================  ===========  ===========  ===============  ===============
Figure                   Release      Grade        Low-power build  Compact
=======================  ===========  ===========  ===============  ===============
standard cells           59,643       59,772       60,603           60,021
cell area                8,724.3 um2  8,865.4 um2  8,865.9 um2      8,790.9 um2
hold cells, area         3.16%        3.20%        3.17%            2.96%
SLVT cells               8.6%         17.8%        8.4%             8.2%
setup at SS, func        +17.6 ps     +15.2 ps     +15.3 ps         +16.3 ps
hold, worst (FF)         +8.0 ps      +8.5 ps      +8.7 ps          +8.7 ps
capture setup at SS      --           --           +394.4 ps        +322.9 ps
=======================  ===========  ===========  ===============  ===============

22.3 ECO material outside the build
-----------------------------------

The ECOs of release 1.1 (T312 on release 1.0's layout, section 15) and of
release 2.2 (the metal-only hold on the low-power base, section 18) are no
longer built, and the levels ``rlm_top-eco`` and ``rlm_top_lp-eco`` are no
longer signed off. Their make rules are kept in ``scripts/eco_layout.mk``
(``eco-synth``, ``eco``, ``views-eco``) and ``scripts/lp_eco_layout.mk``
(``lp-eco-synth``, ``lp-eco-cut``, ``lp-eco``, ``lp-eco-views`` and the
ECO's sign-off steps), which the Makefile does not include. The files
``flow/eco.tcl``, ``flow/eco_hold.tcl``, ``flow/eco_extract.tcl``,
``eco/hold_cut.sv``, ``signoff/rlm_top_eco.toml`` and
``signoff/rlm_top_lp_eco.toml`` stay in the tree. They run at commit
871c45c, on the RTL before the repairs and the layouts of release 2.5.

The patches of ``eco/`` and ``lp/`` and the rules that make the patched
copies stay in the build, since the levels are built from them. The
grade, the low-power build and the compact derivative keep their spare
modules (section 18.5), so a later change on these layouts can still be
made in metal.

22.4 Verification
-----------------

The testbench gains two tests, each at the end of an existing run, since
the bench holds its twelve runs. Both time their stimulus from clock edges
and port events only.

* Run ``review``, settings rewritten in a grid. Group 2's resource 3 is set
  to CSI-RS ID 20 with m0 40, and one occasion of two 200-beat runs of that
  resource, clean QPSK at amplitude 9000, is sent. ID 923 is written while
  the grid is read, from 92 to 50 ns before the last beat is taken, in 3 ns
  steps (15 grids). A report is accepted only if it equals the model's
  fixed-point result for the old or the new settings (filter setting 0),
  and the sweep must give both outcomes.
* Run ``reset_ring``, ring reset at a read's start. fe1_clk runs at half its
  listed rate (4.069 ns), group 1 is disabled and three beats are
  discarded. A read of fe1 ``STATUS`` is sent 16 times, with ``ring_rst_n``
  falling between the node's edges 5 and 6 and the first fe1_clk edge after
  edge 7 at eight phases, and D1 at 03 and 00. The reset is held for its
  minimum of the RLM block interface, section 7.2, at the running clock
  periods (26.3 ns, one ring_clk period and four fe1_clk periods). ``CTRL``,
  ``STATUS``, ``COUNTS`` and ``CLEAR`` must read as before. fe1_clk then
  returns to its listed rate.

Both tests fail on the RTL before the repairs, in the base copy and in the
copies of releases 1.1 and 2.2, and pass on the repaired RTL (runs 44 and 48).

The proof of mutant 106 (section 13) needed a change of its script. The
mailbox words no longer load in the ring reset, so after the clock gates
are taken as enables they are enabled flops that keep their power-up
value. The miter's common start redirects the readers of a mutant flop to
the original flop in the first step, but an enabled flop keeps its own
start value, so the two copies differed in the first step without any
effect of the mutant. ``tests/formal/ring_input_position.sby`` now runs
``dffunmap`` before the common start is made, which turns the enables into
feedback multiplexers that the common start reaches. ``make proofs`` proves
all six survivors again (run 44).

22.5 Capture exceptions
-----------------------

The release and the grade take no capture repair, so their exception files
are generated from their new layouts (section 21.4). The low-power build
and the compact derivative are repaired in capture and have none.
``scripts/capture.mk`` names the four levels (``CAPTURE_LEVELS``), the two
with exception files (``CAPTURE_FIXED``, release and grade) and the two
repaired ones (``CAPTURE_REPAIRED``, low-power build and compact
derivative), whose check fails on any failing capture. The exceptions, and
so the flops that ATPG masks, are listed below.

=================  ============  ============  =====================================
Level              Release 2.5   Release 2.6   First stages excepted in release 2.6
=================  ============  ============  =====================================
release            8             3             the acknowledges of the core, FR1
                                               and FR2 mailboxes
grade              3             5             the FR1 handshake's source reset
                                               level, the FR2 handshake's busy
                                               level, the acknowledges of the
                                               core, FR1 and FR2 mailboxes
low-power build    0             0             none, repaired in capture
compact            0             0             none, repaired in capture
=================  ============  ============  =====================================

The release's figure of release 2.5 is that of release 1.0's layout. The
capture slacks with these exceptions are given in section 22.6.

22.6 Sign-off
-------------

Each level keeps its targets: the release those of section 12, the grade
those of section 19.7, the low-power build those of section 17.6 and the
compact derivative those of section 20.10, each with the capture mode of
section 21. ``make signoff`` signs off the four configurations and runs the
project's checks on their layouts in 52 steps (section 14). Every level's
run is followed by its capture step, placement check, scan shift,
four-state reset simulation, shift exception proof, clock check and cell
check. The checks that only some levels take are listed below.

=====================  ==========================================================
Level                  Further checks of ``make signoff``
=====================  ==========================================================
release                free M7 tracks of its abstract, the ungated case of the
                       gate driver check, the damaged cases of the power split
grade                  LEF equal to the release's, gate drivers, power split
                       against the low-power build, free M7 tracks
low-power build        damaged clock case, gating proof, hold proof, LEF equal
                       to the release's, gate drivers, power split against the
                       release, free M7 tracks
compact derivative     gate drivers, power split against the low-power build,
                       its own count of free M7 tracks
=====================  ==========================================================

The bench sweep of section 13 and the capture cases of section 21.6 close
the run. The four sign-off runs give the figures below (record 46), each
with the verdict SIGNOFF PASS. The release's was its second run, on the
layout with the clock stage (section 22.2).

============================  ==========  ==========  ===============  ==========
Figure                        Release     Grade       Low-power build  Compact
============================  ==========  ==========  ===============  ==========
setup at SS, func             +28.9 ps    +24.1 ps    +24.2 ps         +29.7 ps
hold at FF, func and shift    +7.7 ps     +8.2 ps     +9.0 ps          +8.9 ps
capture setup at SS           +36.6 ps    +714.6 ps   +403.0 ps        +341.3 ps
capture hold at FF            +1.9 ps     +4.3 ps     +9.0 ps          +8.9 ps
clock-pin slew at TT          58.9 ps     31.4 ps     36.8 ps          32.4 ps
workload power at TT          65.61 mW    34.31 mW    33.13 mW         32.96 mW
static IR drop                1.37%       0.98%       0.87%            0.59%
mutants caught, all           28 of 30    27 of 30    27 of 30         27 of 30
mutants caught, control       16 of 20    16 of 20    16 of 20         16 of 20
estimator cycles per grid     256         256         256              256
============================  ==========  ==========  ===============  ==========

The grade's setup is against its 909.1 ps period and its capture setup
against scan_en's 7.5 ns edge.
