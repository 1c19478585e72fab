====================================================================
Run 27: the mended RTL's block from an empty build folder at da376a4
====================================================================

Run 27 builds the block of the mended RTL with main's flow, the final
stage's M7 supply straps included, in a clean clone with an empty build
folder, on 2026-12-31. The clone was made from 1b66a2a, and ran::

    make final THREADS=8

from 06:46:00 at the flow's pinned thread count (``NUM_CORES = 8`` in
``flow/config.mk``). At 09:17:20, during the route stage's repairs, the
clone was fast-forwarded to da376a4, which gives the route stage's repairs
a make target of their own (``5_1_1_grt_shift.odb``), so that a make
stopped in detailed routing starts again at the route gate. da376a4 changes
only ``flow/flow.mk``'s recipes, with the same commands in the same order;
no stamp hashes ``flow/flow.mk``, so no stage input changed, and the flow's
inputs are still those of c8d0669. The running make kept the recipes it
had read at the start. The steps that follow, in the same clone::

    make signoff SIGNOFF_AFTER= SIGNOFF_ARGS=--record THREADS=14
    signoff run signoff/ashtabula.toml --release -j 14 --out build/signoff/release

The machine has 15 cores at 2.0 GHz and 47 GiB; its stages took 1.4 to
1.8 times as long as run 26's.

1. Synthesis to the route gate
==============================

Every stage up to the route gate gave run 24's and run 26's figures again.
Times are those of the stage logs.

=================================  ==========  ===============================================
Stage                              Ended       Note
=================================  ==========  ===============================================
start                              06:46:00
synthesis                          06:53:36    7 min 36 s to ``1_synth.odb``
floorplan and placement            07:06:32    13 min
tree (do-cts)                      07:54:07    47 min 33 s, peak 2.9 GB (run 26: 32 min 33 s)
tree clock window session          07:57:38    12 swaps (run 26: 12)
tree shift session                 08:01:36    690 hold buffers (run 26: 690)
global route step                  08:59:01    57 min 23 s, peak 4.5 GB (run 26: 31 min 58 s)
route clock window session         09:06:13    205 swaps (run 26: 205)
route repair session               10:04:26    ``repair_design`` 2,464 buffers in 1,633
                                               nets; 1,317 hold buffers; 21 leftover
                                               buffers; second transition repair 59
                                               buffers in 30 nets; 88 hold buffers;
                                               worst setup slack +0.2 ps on the global
                                               route's wires (run 26: the same)
route shift session                10:10:37    240 hold buffers (run 26: 240)
route gate                         10:16:09    pass, every line equal to run 26's
=================================  ==========  ===============================================

The route gate read (its transition line shortened)::

   HOLD-SLACKS func SS: 27912 endpoints under 100 ps, worst 18.6 ps
   HOLD-SLACKS func TT: 31285 endpoints under 100 ps, worst 14.1 ps
   HOLD-SLACKS func FF: 33545 endpoints under 100 ps, worst 8.5 ps
   HOLD-SLACKS shift SS: 28931 endpoints under 100 ps, worst 18.6 ps
   HOLD-SLACKS shift TT: 33365 endpoints under 100 ps, worst 14.1 ps
   HOLD-SLACKS shift FF: 35726 endpoints under 100 ps, worst 8.5 ps
   ROUTE-GATE window core_clk: 15695 sinks, 352.2 to 420.7 ps, window 68.4 ps, limit 78.0 ps, pass
   ROUTE-GATE window lane0_clk: 561 sinks, 347.4 to 372.3 ps, window 24.8 ps, limit 78.0 ps, pass
   ROUTE-GATE window lane1_clk: 561 sinks, 362.1 to 369.8 ps, window 7.7 ps, limit 78.0 ps, pass
   ROUTE-GATE window lane2_clk: 560 sinks, 349.9 to 382.9 ps, window 33.0 ps, limit 78.0 ps, pass
   ROUTE-GATE window lane3_clk: 560 sinks, 363.6 to 370.8 ps, window 7.2 ps, limit 78.0 ps, pass
   ROUTE-GATE transition: 0 pins over the limit at SS, worst 223.1 ps (limit 320.0 ps), pass

2. Detailed routing
===================

Detailed routing started at 10:16:11 on 8 threads. Its first two
iterations left run 26's counts of violations (42,861 and 7,072) and took
1 h 11 min 24 s and 1 h 36 min 21 s, at a peak of 42.4 GB; the third had
started when the run was stopped by hand at 13:27. Run 26's whole
detailed routing took 2 h 51 min on its machine; at this machine's rate
the rest could not end before the session stopped, and stopping it freed
the memory for a CI-style run of main's head.

The clone, its build folder and its logs are kept. ``5_1_1_grt_shift.odb``
(10:10:38) is newer than its inputs, so a ``make final THREADS=8`` in the
same clone at da376a4 or later starts again at the route gate and detailed
routing, with no repair redone.

3. Final stage
==============

Not started when this part of the record was committed.

4. Sign-off
===========

Not started when this part of the record was committed. The mended RTL's
block has no sign-off verdict from an empty build folder yet.
