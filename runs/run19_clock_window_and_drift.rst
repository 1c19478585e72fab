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

The route stage took 1 hour 21 minutes 46 seconds at a peak of 5.0 GB
(run 18: 1 hour 12 minutes). Global routing had no overflow
(``Total 5753401 1101745 19.15% 0 / 0 / 0``). The route stage's clock
repair, on the global route's wires against 76 ps (the 5% margin of
0da7302), moved 4 drivers and copied 6, among them the three-load net that
run 18 left at 86.2 ps, which read 176.3 ps before its copy::

   Clock slew: clknet_1_1_0_core_clk 176.3 ps, driver copied, 1 and 2 loads at 12.8 and 34.6 ps, input net 61.8 ps
   Clock slew after global routing, target 76.0 ps: 4 drivers moved, 0 leaf buffers resized to BUFx12_ASAP7_75t_L, 6 drivers copied, 0 buffer-driven tree nets over, worst pin 75.7 ps (clkbuf_5_20__f_core_clk_regs_copy2791/A)

repair_design took 1,314 s (2,286 buffers in 1,515 nets, 180 cells
resized) and the setup repair 96 s. The hold repair took 1,999 s for 2,491
endpoints under its 10 ps margin (run 18: 2,182) and placed 2,628 buffers;
it stopped with ``RSZ-0064``, its worst endpoint
(``correlator/side_identity[32]/SI``, -13.9 ps) unmended through about
2,200 iterations, and the leftover step placed 36 buffers and left no
endpoint under 5 ps. The tree session's swaps came after the tree stage's
own hold repair, so this repair had more to do than run 18's. The route
shift session (3 minutes 28 seconds, 4.0 GB) took shift hold from -11.8 to
+9.0 ps with 684 buffers.

The route gate passed::

   route gate: HOLD-SLACKS func SS: 27869 endpoints under 100 ps, worst 22.4 ps (scan 17691, register 9974, input 46, sram 144, output 14)
   route gate: HOLD-SLACKS func TT: 31446 endpoints under 100 ps, worst 16.1 ps (scan 17873, register 12857, sram 574, input 48, output 94)
   route gate: HOLD-SLACKS func FF: 33601 endpoints under 100 ps, worst 5.2 ps (register 14543, scan 17920, sram 991, input 48, output 99)
   route gate: HOLD-SLACKS shift SS: 28877 endpoints under 100 ps, worst 22.4 ps (scan 17691, register 10156, sram 144, input 876, output 10)
   route gate: HOLD-SLACKS shift TT: 33648 endpoints under 100 ps, worst 16.1 ps (scan 17873, register 12940, sram 574, input 2161, output 100)
   route gate: HOLD-SLACKS shift FF: 35779 endpoints under 100 ps, worst 5.2 ps (register 14597, scan 17920, sram 991, input 2167, output 104)

Detailed routing ran once, from 29,670 violations to 0 in eight passes
(29,670, 3,332, 2,297, 60, 7, 3, 3, 0), 1 hour 39 minutes 20 seconds for
the stage with fill at a peak of 41.2 GB; 646,107 um of wire and 1,050,203
vias.

4. Detailed routing and final stage
===================================

The final stage's fill, final report and GDS took 6 minutes 33 seconds.
The clock window ECO (165462a's guards, target 74 ps) then read the core
tree at 329.3 to 443.8 ps on the flow's extraction, a window of 114.5 ps
(run 18: 122.1 ps). So the tree session's 92.0 ps on the estimate did not
hold: extracted, the latest sinks were combiner column 0's gated chain
clock registers (443.8 ps) and the earliest the correlator's gated hold
clock registers (329.3 ps), other branches than the estimate's tails. The
ECO swapped 84 cells in eight rounds to 75.9 ps, all with the hold guard
at 0 ps and none undone; in round 9 the guard alone stopped it (3 cells
refused), round 10 at -4 ps undid the one cell it took, and round 11 found
no cell at all. The stage stopped, as it must, on its 74 ps target::

   clock window core_clk before: 15692 sinks, 329.3 to 443.8 ps, window 114.5 ps
   clock window core_clk round 8: 2 cells swapped, 0 undone, 336.8 to 412.7 ps, window 75.9 ps
   clock window core_clk round 9: no tree cell can move the tails (refused for setup 0, for hold 3)
   clock ECO core_clk: window 75.9 ps over the ECO's target of 74.0 ps

The stage was taken on by hand from the ECO's database (``6_1_1_clock``,
written before the stop): the final report (6 minutes 42 seconds) and
sign-off's slack run (``signoff run --only slack``, 6 jobs, 3 minutes
17 seconds for the check) on it. The slack check passed in both modes at
every corner, the first 1.1 block to do so:

=====  ======  ==========  ========  ============================================================
Mode   Corner  Setup (ps)  Hold (ps) Worst hold path
=====  ======  ==========  ========  ============================================================
func   SS      +3.7        +16.6     correlator/lag_rings[0].ring[218] to broadcast_sums[70]/SI
func   TT      +134.0      +11.1     correlator/dividers[1].divider/tag_out[3] to far_ring[78]/SI
func   FF      +203.9      +3.75     correlator/hypothesis_index[20] to side_identity[45]/D
shift  SS      +4,478.7    +16.6     as func
shift  TT      +4,534.2    +11.1     as func
shift  FF      +4,563.9    +3.75     as func
=====  ======  ==========  ========  ============================================================

The worst setup path at SS runs from the ``rpt_ready`` input to
``reports/held_count[6]``. With no hold miss, the swap steps would have had
nothing to mend; they were not run, and neither were the last final report
and GDS of the recipe, so run 19 has no final database after the swaps.

Own checks on sign-off's export of that layout and its SPEFs (as ``make
signoff`` points them):

- Clock report: FAIL. Core window 75.9 ps at SS (the ECO's own figure on the
  flow's extraction) and 70.8 ps at FF, port registers within 23.5 and
  19.6 ps of the mean, lanes within 23.2, 41.0, 19.1 and 8.2 ps at SS; but
  the core mean arrival is 368.7 ps at SS, over the 335 to 365 ps target
  (run 18 after its ECO: 362.3 ps). The tree session took early branches
  to RVT on the estimate, which raised the mean.
- Clock slew: FAIL in both modes, five pin readings over 80 ps:
  ``clkbuf_leaf_156_core_clk_regs/A`` 95.7 ps at SS and 92.5 ps at FF,
  ``repetition/groups[1].slots[0].memory/macro_clock_gate/gate/CLK`` 95.3
  and 92.1 ps, ``clkbuf_2_1__f_correlator/side_clk/A`` 80.6 ps at SS. The
  route stage's repair had left every clock pin at 75.7 ps or less on the
  global route's wires, so these read at least 26% above it extracted:
  the route stage's margin of 0da7302 (5%) was too small, as 0fc95a0 (22%)
  found from run 18's figures.
- Utilization (``make utilization`` on the flow's database after the
  ECO): pass; 106,528 standard cells without taps, SLVT 24,001 (22.5%),
  utilization 62.3%.
- Hold buffers (``make hold-buffers``): 7,622, none placed after detailed
  routing (functional paths 5,053, scan hops between clock leaves 1,738,
  input ports 357, both functional and scan 241, SRAM pins and functional
  183, SRAM pins 47, within one leaf 2, output port 1); run 18: 5,966.

The other own checks, the rest of sign-off and ``make signoff`` were not
run on run 19's block.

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

7. Trial of the new route stage
===============================

The route stage of 0fc95a0 (clock slew aim 62.4 ps, widened hold derate)
was started on run 19's tree-stage database in a flow variant of its own
(``FLOW_VARIANT=grt20``, 6 threads, at low priority beside run 19's final
stage). It stopped 27 minutes in with ``EST-0104 inconsistent parasitics
state`` on the resizer's first command after the clock repair, which had
undone one driver copy through odb calls (the copy's input net read
63.7 ps against 62.4 ps). 482bb04 keeps such a copy on the global route's
wires. Started again (8 threads), the clock repair moved 16 drivers and
copied 13 (one kept), left two nets over its aim, worst pin 64.6 ps on the
global route's wires (run 19's own route stage: 75.7 ps against 76 ps),
and the stage went on into repair_design. That trial was still running
when this record was written: its hold repair, shift session and route
gate under the widened derate have no figures here.

8. What is open
===============

- The core window is set by branches that the placement estimate does not
  rank as extraction does: the tree session's 92.0 ps became 114.5 ps
  extracted, against 122.1 ps without it (run 18), and its swaps used the
  threshold steps that the ECO after detailed routing then lacked (75.9 ps,
  no cell left). A window repair on the global route's wires, which read
  run 18's window within 2 ps of extraction, ahead of the hold repair, is
  the next step; on those wires it must run in a session of its own,
  since the threshold swaps leave the resizer refusing (EST-0104).
- The core mean (368.7 ps at SS, target 335 to 365 ps): the tree session's
  swaps to slower variants raised it (run 18: 362.3 ps), and the tree as
  built reads 390 ps on the estimate with no root padding to give back.
- Clock pins over 80 ps extracted (95.7 ps at SS at worst): the route
  stage's new aim of 62.4 ps is judged at the global route only (section 7).
- Whether the widened hold derate is needed: run 19 passed hold without it.
- The flow's time: about seven hours for a clean ``make signoff`` with
  sign-off is estimated from these stages.
