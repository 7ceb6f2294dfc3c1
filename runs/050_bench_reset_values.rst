.. ----------------------------------------------------------------------------
.. 050_bench_reset_values.rst : the bench's own reset values, fault cases
.. ----------------------------------------------------------------------------

========================================================
Run 50: reset values from the interface, and fault cases
========================================================

A one-line fault in the RTL's package, entry 10 of the BLER table's reset
value at 7811 instead of 7812, passed every test in CI on commit 4012d16.
The ring run reads every register's reset value, but it compared the
sixteen BLER registers and ``QLEVEL`` with the package's own constants, and
the model started from the same table, so the fault changed the block and
the bench alike. No SINR that the bench drives maps differently by one LSB
of the table, since a flag within 0.3 dB of a threshold is not judged.

The bench now holds the reset values of ``QLEVEL`` and of the BLER table as
the RLM block interface lists them (sections 6.1 and 6.3), and the model
starts from them. On ``rlm_top``'s sources with the fault, the ring run
fails with::

  BENCH FAIL space 0 register 1d reset value reads 0c241e83, expected 0c241e84 (mask ffffffff)

``tests/run_fault_cases.sh`` (``make bench-fault-cases``) keeps the fault
as a case. It builds the bench on the good sources and on a copy with the
case's sed script applied, and requires the ring run to pass on the first
and to fail with the message above on the second. It was seen to fail on a
case whose sed script changes no line, and on the bench of commit 4012d16,
whose ring run passes on the damaged copy. The RTL is unchanged, and no
layout was made.

Other constants of the package
==============================

The bench and the model import the package for other codes of the
interface too. Sixteen one-line faults of such constants were tried on
``rlm_top``'s sources (release 1.1's patched copy) with the changed bench,
each in a scratch copy that is not kept, running all twelve bench runs at a
core period of 1.0 ns. Five pass every run and stay open (specification,
section 13).

===================================  ====================  ============================
Fault in the package                 Changed to            Runs that fail
===================================  ====================  ============================
BLER table entry 10, 7812            7811                  ring
``QOUT_DEFAULT``, 6554               6553                  ring
``QIN_DEFAULT``, 1311                1312                  ring
``BLOCK_ID``, 0x524C4D02             0x524C4D03            ring
``CORE_TIMEBASE``, 0x2D              0x31                  ring
``CORE_ID``, 0x2E                    0x33                  ring
``CORE_CLEAR``, 0x2C                 0x30                  noise, stall, ring
``CORE_G2_STATUS``, 0x2A             0x3A                  noise, stall, ring
``CORE_T312_START``, 0x2F            0x30                  noise, ring
``IND_T312_START``, 0x6              0xB                   noise
``EVENT_DEPTH``, 8                   4                     noise, stall
``CMD_WRITE``, 1                     3                     none
``RING_NODE``, 1                     2                     none
``FE_COUNTS``, 0x02                  0x06                  none
``IND_T310_EXPIRY``, 0x5             0x9                   none
``IND_REPORT``, 0x8                  0xA                   none
===================================  ====================  ============================

Checks
======

On the committed change (commit 37e2496), sign-off's lock, design, bench,
coverage and mutation checks passed on ``rlm_top``: 28 of 30 and 16 of 20
mutants caught, 94.6% of lines and 90.5% of branches. Lock, design and
bench passed on the low-power build and the grade, and the twelve runs of
``tests/run_bench.sh`` passed on the base sources.

Clean runs
==========

``make signoff`` ran on a fresh clone of commit 532bfb9 (this change and
its documents) with empty build and home folders, and passed all 52 steps
in 93.5 minutes. The four sign-off runs gave SIGNOFF PASS with the record
check at 16 of 16, the four final DEFs equal those of run 49 (sha256
92418f7a, 052bc706, 7443cd64 and 0bd3ce4a), the bench sweep passed 410 of
410 runs, and the fault case passed within it. CI (``.ci/run``) passed 22
of 22 steps on a fresh clone of the same commit in 19.0 minutes.
