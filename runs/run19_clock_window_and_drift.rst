======================================================================
Run 19: clock window before hold repair, and the clock's drift
======================================================================

Run 19 is a development run of release 1.1's flow on 8 threads. It takes
run 17b's placed block (synthesis to placement at a912d09, the same
``3_place.odb`` as run 18) and runs the tree stage of 0da7302 with the
clock window session of 9f3705d, the route stage, route gate, detailed
routing and final stage of 165462a (the route stage's code is that of
0da7302; 165462a changed only the clock window procedures and the final
stage's settings). The stages were started by hand with the recipes of
``flow/flow.mk`` (scripts ``dev19_cts.sh``, ``dev19_cts2.sh`` and
``dev19_chain.sh`` in a scratch folder, not kept), because the stamps of
the earlier stages no longer match the tree; this is not a ``make
signoff`` from a clean checkout. The widened clock-path derate of be24aa0
(section 5) was written while run 19 routed and is not in it.

Beside the run, trials on run 18's databases (its tree stage, its global
route and its routed block before the clock ECO) judged the clock window
repair and the drift from the global route to extracted wires; they are
in sections 2 and 5.

1. Tree stage
=============

The tree stage's ``do-cts`` took 37 minutes 21 seconds at a peak of
3.0 GB (run 18: 51 minutes 52 seconds with the typical corner loaded as
well; f0f8f82 times SS and FF only there), of which 2,179 s in the stage's
hook. Its clock slew repair and padding came out as in run 18 (the same
placement and tree code):

   Clock slew after the tree, target 64.0 ps: 24 drivers moved, 126 leaf buffers resized to BUFx12_ASAP7_75t_L, 6 drivers copied, 3 buffer-driven tree nets over, worst pin 83.7 ps
   Root padding core_clk   built  390.0 ps,  0 buffers, mean  390.0 ps at the slow corner
   Clock slew at the end of the tree stage, target 64.0 ps: 3 drivers moved, 0 leaf buffers resized to BUFx12_ASAP7_75t_L, 1 drivers copied, 1 buffer-driven tree nets over, worst pin 76.4 ps

The stage's timing repair placed 3,023 hold buffers for 2,164 endpoints
and left setup at +0.3 ps and hold at +1.3 ps (func, worst of SS and FF,
estimate).

The new clock window session (``flow/tree_clock_window.tcl``, 15 minutes
34 seconds, 2.6 GB) then read the core tree at 347.0 to 475.4 ps on the
estimate, a window of 128.4 ps, and swapped tree cells between threshold
variants in four rounds to 372.6 to 464.6 ps, 92.0 ps; its six further
rounds each undid the one cell that they tried, since the threshold steps
were used up on both tails (the latest sinks' cells were all SLVT, the
earliest ones' all RVT). d3b20f1 ends the repair after two such rounds. The
lane trees were within 24.2, 41.0, 17.5 and 7.9 ps and were left alone.
Setup after the session +0.2 ps, hold -3.1 ps (func, estimate). The shift
session then took shift hold from -97.6 to +4.8 ps with 1,287 buffers
(run 18: from -97.7 with 621), in 2 minutes 27 seconds.

2. Clock window trials
======================

Where the window comes from. On run 18's tree (128.2 ps on the estimate,
124.3 ps on its global route, 122.1 ps on the final report's extraction),
the bulk of the core sinks spread as well as the tails: 60 ps between the
5% and 95% points on the global route. The latest sinks were the
registers of the correlator's gated divisor and divider step clocks, about
475 ps on the estimate, behind a chain of up to four delay buffers that
the tree builder put above the leaf that feeds their gate, the gate, and
four levels of their own; the earliest were the dividers' load clock
registers, about 354 ps.

Trials of the repair (make-free sessions on copies of the databases):

=========================================  ==========================================
Trial                                      Result
=========================================  ==========================================
Threshold swaps on run 18's global route,  124.3 to 91.7 ps in five rounds, back to
the final ECO's procedure as it stood      111.2 ps in the sixth (the step estimate of
                                           8 ps let a swap push sinks past the window)
Same procedure with the step and round     run 18's tree: 128.2 to 92.3 ps (estimate);
guards (9f3705d), tree stage               run 19's tree: 128.4 to 92.0 ps
Delay buffers above late branches taken    five buffers out (20.8 to 23.8 ps each),
out first, then the swaps, run 19's tree   130.8, 118.6, 119.4 ps; after the swaps
                                           101.8 ps (237 cells refused for setup).
                                           Worse than the swaps alone: each removal
                                           loads the net above it and delays the rest
                                           of that branch. Not kept
Final ECO with a hold guard (reserve       122.1 to 91.8 ps; 471 cells refused for
0 ps), run 18's routed block               hold, none undone after a swap
Same, then without the guard               72.9 ps in nine rounds, 137 swaps
Same, then with -4 ps, then none           74.9 ps after ten rounds (rounds ran out)
=========================================  ==========================================

The hold tables of the flow's extraction on run 18's routed block
(``make hold-slacks``, reference as sign-off's) give func FF -8.7 ps at
``correlator/side_identity[32]/SI`` before any clock ECO, and -8.7 ps after
each of the ECO trials and after run 18's own ECO (-8.6 ps). So the
functional and shift hold misses of run 18 were there on its routed block
before the clock ECO; the run 18 record, which puts them on the ECO, is
wrong on that point. Their cause is in section 5.

3. Global route and route gate
==============================

RUN19_ROUTE

4. Detailed routing and final stage
===================================

RUN19_FINAL

5. Drift of the clock from the global route to extracted wires
==============================================================

The clock arrival at each of the 15,692 core sinks at FF on run 18's global
route (``estimate_parasitics -global_routing``) and on the flow's
extraction of its routed block (``6_final.spef``), both before the clock
ECO: extracted arrivals are earlier by 21.9 ps at the median, 17.6 to
26.5 ps between the 5% and 95% points and 6.4 to 32.5 ps in all. The
global route thus reads the tree's wires slow, and unevenly. Around the
worst hold miss:

==========================================  ==========  =========  ======
Clock pin                                   global      extracted  drift
                                            route (ps)  (ps)       (ps)
==========================================  ==========  =========  ======
correlator/side_held[85] (launch)           246.9       219.8      -27.1
correlator/side_identity[32] (capture)      233.5       226.5      -7.0
peaks/window_first[3] (launch)              230.4       202.5      -27.8
correlator/side_identity[39] (capture)      233.8       227.4      -6.4
==========================================  ==========  =========  ======

The 53 ``side_identity`` registers drift by -13.0 ps on average against
-21.9 ps for the block, so every path launched elsewhere and captured
there loses 10 to 20 ps of hold from the global route to extraction; the
hop ``side_held[85]`` to ``side_identity[32]`` went from +12.9 to
-8.7 ps. The drift of a pair grows with the clock path that its two ends do
not share, which an early and late derate on clock paths charges once the
common path's pessimism is removed. Hold slack drift from the global route
(``make hold-slacks`` on run 18's ``5_1_grt.odb``) to the flow's extraction
(run 18's routed block before the ECO), FF, by the widening of the clock
path derates (fraction added to 1.05 and taken from 0.95):

===========  =============  ==============  ==============
Widening     registers      scan hops       inputs (func)
             worst / 5%     worst / 5%      worst / 5%
===========  =============  ==============  ==============
0            -15.8 / -5.3   -23.9 / -2.1    -17.0 / -2.7
0.05         -8.1 / -1.8    -11.3 / -1.4    +1.2 / +3.2
0.07         -7.3 / -1.7    -10.5 / -1.4    +1.2 / +2.4
===========  =============  ==============  ==============

At 0.05 the 12 functional FF endpoints that still drift beyond -8 ps all
had 23.3 ps of hold or more extracted (TT: 36, all 35.9 ps or more). The
cost on run 18's block: 3,426 functional and 3,575 shift endpoints newly
under the route stage's 10 ps margin at FF. be24aa0 makes every hold
session on the global route's wires (the route stage's repair, the route
shift session, their leftover steps and the route gate) time clock paths
at 0.90 and 1.10 (``ROUTE_HOLD_CLOCK_DERATE`` = 0.05,
``flow/hold_clock_derate.tcl``). It has not run through a route stage yet.

6. Own checks on the routed block, and the SPEF names
=====================================================

Run 18's record left the own clock checks failing with "1280 loaded nets
have no parasitics in the SPEF". Pointed at sign-off's own export of the
layout (``layout/final.odb`` in its output folder), as ``make signoff``
points them, both read sign-off's SPEFs whole: the names with a slash are
unescaped in that export and in its SPEF, and the checks' reader takes the
SPEF's '|' divider. The failure came from pointing them at the flow's
database, whose names escape the slash. On run 18's block (after its
clock ECO): the clock report passed (core mean 362.3 ps, window 72.5 ps at
SS, 60.6 ps at FF), and the clock slew check failed in both modes on two
pins over 80 ps, 92.7 and 90.7 ps at SS
(``clknet_2_0__leaf_correlator__side_clk_split_02584/A`` and
``clkbuf_3_0_0_correlator__capture_clk_copy6525/A``). The same check on
run 18's routed block before the ECO, with the flow's database and its own
SPEF, reads the same two pins at the same figures, so the ECO did not cause
them; on run 18's global route they read 73.2 and 77.7 ps, under the route
stage's 76 ps target. The global route reads these two nets 19.5 and
13.0 ps (27% and 17%) below extraction, beyond the 5% margin of
``ROUTE_CLOCK_SLEW_MARGIN``. (The ECO's slew guard of 9f3705d still keeps
its own swaps from adding to a clock pin's slew.)

7. What is open
===============

RUN19_OPEN
