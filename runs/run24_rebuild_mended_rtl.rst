=====================================================================
Run 24: the mended RTL rebuilt from an empty build folder at 835b8d2
=====================================================================

Run 24 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
835b8d2 with an empty build folder, on 8 threads, started at 20:52:40 on
2026-12-28 on a replaced machine (run 23's clone and build folder were
gone). Its RTL is c6c0f51's and its flow is that of run 23's second try
(999a883); the commits after 999a883 change run records and the README
only. It is the first run of that flow from synthesis.

1. Synthesis to the route gate
==============================

Every stage up to the route gate gave the same figures as runs 22 and 23,
which ran the same RTL and, from the route stage on, the same flow: the
flow repeats at its pinned count of 8 threads.

=================================  ==========  ===============================================
Stage                              Ended       Note
=================================  ==========  ===============================================
synthesis                          20:57:09    4 min 29 s
floorplan and placement            21:04:48    7 min 39 s
tree (do-cts)                      21:32:49    27 min 59 s, peak 2.9 GB
tree clock window session          21:34:23    12 swaps in two rounds, core window 90.7 to
                                               69.7 ps on the estimate (run 22: the same)
tree shift session                 21:36:30    690 hold buffers (run 22: 690)
global route step                  22:06:54    30 min 23 s, peak 4.5 GB (run 23: 32 min
                                               53 s, 4.4 GB)
route clock window session         22:10:34    205 swaps in six rounds, core window 118.1 to
                                               62.4 ps on the global route's wires (run 23:
                                               the same)
route repair session               22:48:37    ``repair_design`` 452 s (2,464 buffers in
                                               1,633 nets, 242 resized); setup 107 s;
                                               hold 1,186 s (2,386 endpoints, 1,317
                                               buffers); leftovers 21 buffers; second
                                               transition repair 59 buffers in 30 nets;
                                               setup 25 s; hold 68 s (88 buffers)
route shift session                22:52:08    240 hold buffers, worst shift slack +9.6 ps
route gate                         22:54:58    pass, every line equal to run 23b's
=================================  ==========  ===============================================

The route gate read::

   route gate: HOLD-SLACKS func SS: 27912 endpoints under 100 ps, worst 18.6 ps
   route gate: HOLD-SLACKS func TT: 31285 endpoints under 100 ps, worst 14.1 ps
   route gate: HOLD-SLACKS func FF: 33545 endpoints under 100 ps, worst 8.5 ps
   route gate: HOLD-SLACKS shift SS: 28931 endpoints under 100 ps, worst 18.6 ps
   route gate: HOLD-SLACKS shift TT: 33365 endpoints under 100 ps, worst 14.1 ps
   route gate: HOLD-SLACKS shift FF: 35726 endpoints under 100 ps, worst 8.5 ps
   ROUTE-GATE window core_clk: 15695 sinks, 352.2 to 420.7 ps, window 68.4 ps, limit 78.0 ps, pass
   ROUTE-GATE window lane0_clk: 561 sinks, 347.4 to 372.3 ps, window 24.8 ps, limit 78.0 ps, pass
   ROUTE-GATE window lane1_clk: 561 sinks, 362.1 to 369.8 ps, window 7.7 ps, limit 78.0 ps, pass
   ROUTE-GATE window lane2_clk: 560 sinks, 349.9 to 382.9 ps, window 33.0 ps, limit 78.0 ps, pass
   ROUTE-GATE window lane3_clk: 560 sinks, 363.6 to 370.8 ps, window 7.2 ps, limit 78.0 ps, pass
   ROUTE-GATE transition: 0 pins over the limit at SS, worst pin: g_spare[41].spares/flop_0/SE 320.0 223.1 96.9 (MET), pass

The route stage's time from the tree's database to the gate was 1 h 18 min
(run 22's single global route stage with its shift session and gate: about
2 h 5 min).

2. Detailed routing
===================

Detailed routing started at about 22:55. Pin access took 5 min 49 s and
ended at 1.9 GB, track assignment at 3.4 GB; in the 0th iteration the
router's memory then rose to 12.6 GB at 10% of the iteration, 23.5 GB at
20% and 32.1 GB at 50%: nearly all of the stage's memory is taken during
that iteration, not in pin access or track assignment. What holds it was
not read.

The iterations read (violations after each, elapsed time of each)::

   0th optimization     42,861   27 min 57 s   (run 22: 33,303)
   1st optimization      7,072   38 min 16 s
   2nd optimization      5,085   23 min 27 s
   3rd optimization        832   13 min 17 s
   4th optimization        390    4 min 06 s
   5th to 9th              242, 219, 163, 113, 54, about 2 min each
   10th guides tiles        12    1 min 42 s
   11th guides tiles        12       48 s
   12th stubborn tiles       2    4 min 53 s
   13th to 15th              2, 2, 2 (13 s, 1 min 53 s, 13 s)
   16th stubborn tiles       0

Both violations left after the 12th iteration were M3 metal spacing
between ``correlator/dividers[0].divider/_0174_`` and VSS, at x = 337.20 um
and y = 89.08 and 89.62 um, where the net passes the M3 pads of the power
grid's M2-to-M5 via stacks on two VSS rails under an M5 VSS stripe. The
router alternates guide-tile and stubborn-tile iterations from the 10th on,
and its 16th iteration (stubborn tiles) cleared them. Detailed routing
ended at 01:11:25 after 2 h 16 min 25 s at a peak of 41.7 GB (run 22:
2 h 11 min 36 s, 42.6 GB), with 677,316 um of wire, 1,119,386 vias and no
antenna violation; fill followed by 01:11:42.

3. Final stage
==============

Fill, the final report and the GDS ended at 01:17:53. The clock window ECO
(01:19:57) read the trees on the final report's extraction at SS::

   clock window core_clk before: 15695 sinks, 316.1 to 393.5 ps, window 77.5 ps
   clock window lane0_clk before: 561 sinks, 333.2 to 356.8 ps, window 23.6 ps
   clock window lane1_clk before: 561 sinks, 329.8 to 338.7 ps, window 8.9 ps
   clock window lane2_clk before: 560 sinks, 329.2 to 363.7 ps, window 34.5 ps
   clock window lane3_clk before: 560 sinks, 344.1 to 350.9 ps, window 6.8 ps
   clock mean core_clk before: 346.7 ps, window 77.5 ps, aim 340.0 to 360.0 ps
   clock mean lane1_clk level 0: 1 cells one step slower, mean 341.7 ps, window 8.9 ps, setup -29.6, hold -3.0 ps

The core window, 77.5 ps, was under the ECO's 78 ps target without a swap
(run 22: 129.5 ps); the window moved by 9.1 ps from the route gate's
68.4 ps on the global route's wires. One lane 1 root cell went one
threshold step slower for the mean, as in run 22. Sign-off's slack run on
that block (``signoff run --only slack``, 01:29) failed on two counts::

   fail setup/func/SS: -0.029596 ns, correlator/dividers[0].divider/remainder[42]$_DFF_P_/QN to correlator/p_pass$_DFF_P_/D; 7 of 55158 endpoints miss, by 0.0502 ns in all
   fail hold/func/FF: -0.003015 ns, repetition/groups[0].read_register[3][114]$_SDFFE_PN0P_/QN to correlator/p_beam[1]$_DFF_P_/SI; 7 of 36960 endpoints miss, by 0.0107 ns in all
   fail hold/shift/FF: -0.003015 ns, the same path; 7 of 37065 endpoints miss, by 0.0107 ns in all

The scan-enable paths that failed run 22 now pass (+42.6 ps at SS on the
worst of them, a lane 2 buffer entry). The setup misses are a divider
path in the correlator (-29.6 ps; its chain of four AND gates, three of
them RVT, takes 399 ps at SS) and six paths of 0.6 to 8.0 ps into the first divider's remainder
and tag and the alignment unit's lane read, which the global route's
estimate had met (+0.2 ps at the end of the route stage).

The shift swap step (01:31:14) mended its 13 endpoints under 2 ps with 11
swaps (launching flops from LVT to RVT). The func swap step (01:33:51) then
stopped the flow with five endpoints "still missed" (-3.0 to -0.1 ps at
FF): they were the shift step's endpoints, which are the same paths in
both modes, and the step measured the change since sign-off's slack run
from its own input, which already held the shift step's swaps, so it saw
none of their gain and found no slower master left on the launching
flops. The final stage of 835b8d2 has no step for setup misses after
routing either.

4. The final stage of 076fda3, run by hand on run 24's databases
================================================================

076fda3 makes the func hold swap step measure the change from the block
that sign-off judged (``ECO_SWAP_BASE``, the clock ECO's database), and
adds a setup swap step after the hold swaps, with a fresh slack run and
final report ahead of it. Its steps from the func hold swap on were run by hand in
the same clone (a scratch script with 076fda3's scripts and settings and
the recipe's commands, in its order), on the databases and slack tables
that run 24's recipe had left:

- func hold swap step (ended 01:39:39): 11 cells differed from the clock
  ECO's database and the base slacks were read with their earlier
  masters; the 13 endpoints under 2 ps read +1.0 to +11.6 ps, and two
  launching flops went from LVT to RVT (0 endpoints left under 2 ps).
- final report (01:44:37), then sign-off's slack run (01:47:49)::

     FAIL  slack        41 of 42 items passed, 191 s
        fail setup/func/SS: -0.029596 ns, correlator/dividers[0].divider/remainder[42]$_DFF_P_/QN to correlator/p_pass$_DFF_P_/D; 7 of 55158 endpoints miss, by 0.0502 ns in all

  Hold passed in both modes at every corner.
- setup swap step (01:51:04): 9 func endpoints under 2 ps at SS; four
  cells one threshold step faster (RVT to SLVT): ``_1526_`` (AND5x1) and
  ``_1473_`` (AND2x2) of the first divider, ``correlator/_10805_`` (MAJx2)
  and ``g_lane[2].receiver/_1856_`` (OR3x1). The predicted slacks were
  +9.2 ps at worst (``p_pass``: -29.6 to +25.8 ps), and the flow's timer
  read the worst hold at +2.0 ps after the swaps.
- final report and GDS (01:56:27).

The clone was then fast-forwarded to 076fda3 and ``make signoff
SIGNOFF_AFTER= SIGNOFF_ARGS=--record THREADS=14`` started at 01:57:22 on
that block, with the locked limits beside the clone.

5. Sign-off on that block
=========================

Sign-off (``-j 14``, --record) gave, in the order its checks ended::

   PASS  lock, placement, size, structure, grid, design, bench (20 of 20),
         crossings, coverage, macros, lvs, electrical, parasitics,
         slack (42 of 42, 371 s), corners, exceptions, clocks, constrained,
         sdc, equiv, power, routing, rtl, drc (1,487 s), gatesim (24 of 24),
         mutants, goals
   FAIL  ir           1 of 2 items passed, 1497 s
         fail drop/VSS: 2.0159 % (at most 2), 14.1 mV at clkbuf_5_9__f_core_clk_regs (193.752, 91.26)
   N/A   rebuilt, frozen, antenna, levels

Its slack tables read setup +9.0 ps (func SS), +146.9 (TT), +215.6 (FF),
shift +844.9 ps at SS, and hold +17.0 (SS), +9.0 (TT) and +2.0 ps (FF) in
both modes; VDD dropped 1.63%. The faults check then passed (6 of 6,
550 s) and the run ended at 02:33 with::

   SIGNOFF FAIL ashtabula (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, record

The own checks of ``make signoff`` had not ended when this record was
written. The command wrote the run's figures into the clone's
``runs/signoff.csv`` (power 68.8 mW, cell area 16,801.4 um2, wire
677,316 um, setup +9.0 ps, hold +2.0 ps, 91,259 synthesized cells); main
keeps release 1.0's record there, since this block is not signed off. The
block fails sign-off on the VSS drop alone, by 0.016 points.
