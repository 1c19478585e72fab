=====================================================================
Run 22: layout of the mended RTL (in progress)
=====================================================================

Run 22 lays out commit c6c0f51, which mends two faults of the frozen RTL,
with main's flow: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
with an empty build folder and the locked limits beside the clone, on 8
threads, started at 06:06 on 2026-12-28. The flow, constraints and sign-off
configuration are those of run 21's fourth try (b2f6a2f) apart from the RTL.

1. The two faults
=================

Aligned overflow. Each lane stops writing when its write pointer is 16
above its own copy of the read pointer, which passes two lane-clock flops.
While aligned the core reads once per word period, so that copy is one or
two reads behind, and the level that the core judges (synchronized write
pointer against its own read pointer) stays at 14 or 15 when the buffer is
full. The level-16 compare never fired, and a lane clock running fast lost
words while the block reported itself aligned. Each receiver now registers
a level of 14 or more (``nearly_full``), and the aligned state ends on it
with buffer_error. An aligned lane holds at most eight words, so the new
compare has six words of margin in normal operation. The armed state keeps
the level-16 compare, since no reads are made there.

Read data and core reset. The register file cleared ``acknowledge_rdata``
with its unit reset at core edge 3 after the assertion, while the APB side
still saw the core ready for up to two APB edges (the core's port enable
falls at edge 1 and crosses through two flops). A read acknowledged just
before the reset then completed with 0 and no PSLVERR. The register now has
no reset. A request dropped by the reset gets its acknowledge from the
reset's copy of the toggle at edge 3, two core edges after the port enable
falls, so with the crossing's one-core-period bound the APB side sees the
core not ready no later and ends that access with PSLVERR.

2. Tests
========

Two bench runs catch the faults, each failing on the RTL before c6c0f51 and
passing on it (bench built with sign-off's Verilator command):

==========================  ==================================================  ====================================
Run                         Before c6c0f51                                      At c6c0f51
==========================  ==================================================  ====================================
lane-fast, seed 12          no buffer_error within 100 word periods of the      STATUS 0x04 51.4 word periods after
                            change, STATUS 0x01; the next link start's first    the change; the next link start
                            report 184 cycles after the pulse (planned 77)      aligns, first report at 77 cycles
resets, seed 3              36 reads of the sweep end with PSLVERR 0 and        36 with PSLVERR, 57 with the value
                            PRDATA 0, at 18.3 to 35.1 ns after the setup        from before the reset, 0 wrong
                            phase starts
==========================  ==================================================  ====================================

Over seeds 1 to 8, lane-fast set the flag 37.6 to 52.9 word periods after
the change on the mended RTL and failed on every seed before it. The resets
run's older check of a reset during an access had accepted a read of 0,
which let the second fault through; it now accepts only the value from
before the reset. Two project faults put each fault back for the sign-off
faults check.

The function checks on the bench with both runs (``signoff run --only
lock,design,bench,coverage,mutants,faults``, -j 6, beside the flow, 20 min
37 s)::

   PASS  bench        20 of 20 items passed, 176 s
           note: the runs took 72 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     5 of 5 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 498 s
   PASS  faults       6 of 6 items passed, 736 s

The mutants check leaves the same four survivors as release 1.0's bench
(the README lists them). The four-state reset simulation (``make
four-state``) passes with the read data register unreset.
