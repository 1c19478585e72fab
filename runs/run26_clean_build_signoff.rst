=====================================================================
Run 26: the mended RTL's block from an empty build folder at d10a6ba
=====================================================================

Run 26 builds the block of the mended RTL with main's flow, the final
stage's M7 supply straps included, in a clean clone of d10a6ba with an
empty build folder, on a replaced machine (run 25's clone and build folder
were gone), on 2026-12-30. The flow's inputs are those of c8d0669; the
commits after it change the spare-cell check, documents and records only.
Two commands ran in the clone, one after the other::

    make final THREADS=8
    make signoff SIGNOFF_ARGS=--record THREADS=14

The first runs every stage from synthesis to the final stage at the flow's
pinned thread count; the second finds every stage up to date and runs
``signoff run`` with its record step and the project's own checks on 14
threads.

1. Synthesis to the route gate
==============================

Every stage up to the route gate gave run 24's figures again (run 24 ran
the same RTL and, to this point, the same flow inputs at 835b8d2).

=================================  ==========  ===============================================
Stage                              Ended       Note
=================================  ==========  ===============================================
start                              01:05:25
synthesis                          01:10:06    4 min 41 s
floorplan and placement            01:19:11    9 min 5 s
tree (do-cts)                      01:51:45    32 min 33 s, peak 2.9 GB
tree clock window session          01:53:21    12 swaps (run 24: 12)
tree shift session                 01:55:40    690 hold buffers (run 24: 690)
global route step                  02:27:39    31 min 58 s, peak 4.5 GB
route clock window session         02:32:06    205 swaps (run 24: 205)
route repair session               03:18:03    ``repair_design`` 2,464 buffers in 1,633
                                               nets; hold 1,317 buffers in 1,327 s; 21
                                               leftover buffers; second transition repair
                                               59 buffers in 30 nets; hold 88 buffers (run
                                               24: the same counts)
route shift session                03:22:04    240 hold buffers (run 24: 240)
route gate                         03:25:28    pass, every line equal to run 24's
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

Detailed routing ran from 03:25 to 06:16:39, 2 h 51 min 9 s at a peak of
43.8 GB (run 24: 2 h 16 min 25 s, 41.7 GB); fill ended at 06:17:02. Each
iteration left the same count of violations as in run 24::

   42,861  7,072  5,085  832  390  242  219  163  113  54  12  12  2  2  2  2  0

and the routed block has run 24's 677,316 um of wire and 1,119,386 vias.
The same routing took 35 minutes longer: its 1st and 2nd iterations took
42 min 18 s and about 29 min (run 24: 38 min 16 s and 23 min 27 s), with
no other job on the machine and no swap in use; the machine was replaced
between the two runs.

3. Final stage
==============

The final stage (``make final``'s last target) started after fill and was
at its shift hold swap step, its third, at 06:44. The session that ran it
then stopped, which ended the run, and the machine was replaced with the
clone, its build folder and its logs. No figure of the final stage was
kept, and it did not end.

4. Sign-off
===========

Not reached: ``make signoff`` never started, so run 26 has no sign-off
verdict, no own check and no record step. The mended RTL's block stays
without a sign-off from an empty build folder.
