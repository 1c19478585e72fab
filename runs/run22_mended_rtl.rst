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

Gate-level runs: the sign-off gatesim check with the twelve-run bench, on
run 22's synthesized netlist (``1_2_yosys.v`` of c6c0f51, copied into a
scratch clone of main at c8ab411, ``--only gatesim``, -j 4, 9 min 37 s),
passed all twelve runs from the three random starts and from all ones,
lane-fast and resets included. Its final-netlist half could not run there
(no routed database yet), so the check as a whole read ERROR; the final
netlist is judged by the gatesim check inside run 22's own sign-off, with
the bench of c6c0f51 (eleven runs).

3. The flow
===========

Stages of run 22 up to this record's commit, from the time stamps of its
results and logs (the clone is ``/var/cache/ashtabula/rel12`` on this
machine):

=================================  ==========  ===============================================
Stage                              Ended       Note
=================================  ==========  ===============================================
synthesis                          06:10:49    4 min 46 s; 91,259 cells, 13,448 um2 without
                                               the macros (run 19's RTL: 90,891, 13,425)
floorplan and placement            06:19:02    8 min 13 s
tree (do-cts)                      06:52:21    33 min 18 s, peak 2.9 GB; the delay chain
                                               trim took 2 buffers out, core mean built at
                                               371.5 ps on the estimate, 3,528 hold buffers
tree clock window session          06:54:25    12 swaps in two rounds, core window 90.7 to
                                               69.7 ps on the estimate (try 4 of run 21:
                                               113.2 to 82.3 ps); setup and hold 0.0 ps
tree shift session                 06:56:50    690 hold buffers
=================================  ==========  ===============================================

The global route stage then read no overflow; its route clock repair
needed a second pass for one net and ended with no buffer-driven tree net
over the 62.4 ps aim, but with the worst pin at 85.7 ps on the global
route's wires at ``clkbuf_0_core_clk/A`` (run 21's try 4: 81.5 ps at the
same pin). That net, ``core_clk_root2737``, is driven by the clock port's
root buffer (``core_clk_root2746``, BUFx12 at 224.8, 45.1 um), whose input
comes from the port, and the route repair leaves it alone (its net search
skips a driver fed by a port). Its two loads are the core tree's first
buffer and a delay buffer, about 30 um away on either side. On run 19's
block the same pin read 32.6 ps on the global route and 24.7 ps
extracted; sign-off's electrical check and the own clock-slew check judge
it on extracted wires. repair_design took 1,668 s, and the setup repair
ended at +0.196 ps (161 s, func, global route's wires). The hold repair
faced 2,528 endpoints and placed 1,379 buffers in 2,610 s (run 21's try 4:
2,367), and the leftover step 41 more, with no endpoint left under 5 ps.
The global route stage took 1 h 57 min 46 s at a peak of 5.0 GB (ended
08:54:38), and the route shift session placed 349 hold buffers (try 4:
922). The route gate then passed, with every one of its six tables read::

   route gate: HOLD-SLACKS func SS: 27928 endpoints under 100 ps, worst 27.4 ps
   route gate: HOLD-SLACKS func TT: 31197 endpoints under 100 ps, worst 15.8 ps
   route gate: HOLD-SLACKS func FF: 33431 endpoints under 100 ps, worst 9.7 ps
   route gate: HOLD-SLACKS shift SS: 28963 endpoints under 100 ps, worst 27.4 ps
   route gate: HOLD-SLACKS shift TT: 33281 endpoints under 100 ps, worst 15.8 ps
   route gate: HOLD-SLACKS shift FF: 35612 endpoints under 100 ps, worst 9.7 ps

Detailed routing started at about 09:03.
