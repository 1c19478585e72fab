======================================================================
Run 18: clock slew and hold closed on the global route's wires
======================================================================

Run 18 is a development run of release 1.1's flow on 8 threads. It takes run
17b's placed block (synthesis to placement at a912d09) and runs the tree
stage of 0d0720b, the first whole tree stage with commit 5429158's tree
repair, then the route stage of 6de7182 with two new steps (sections 2 and
3), the route gate, detailed routing once, and the final stage with its ECO
steps. The stages were started by hand with the recipes of
``flow/flow.mk``, because the stamps of the earlier stages no longer match
the tree (the dont-use list of f5489fd is part of every stamp), so this is
not a ``make signoff`` from a clean checkout; the release run is.

1. Tree stage
=============

The tree stage with its shift session took 51 minutes 52 seconds and
2 minutes 7 seconds, at peaks of 4.0 and 3.3 GB (against 36 minutes 41
seconds in run 17b and 16 minutes in run 13). Of the 51 minutes, the
stage's hook (``post_cts.tcl``: clock slew repair, lane branch balancing,
gated branches, root padding, scan order and the timing repair) took
3,035 s, and its timing repair alone 142 s; the rest of the hook estimates
the wires again for each trial move, copy and padding buffer.

The clock slew repair on the placement estimate, against its aim of 64 ps
(80 ps less 20%)::

   Clock slew after the tree, target 64.0 ps: 24 drivers moved, 126 leaf buffers resized to BUFx12_ASAP7_75t_L, 5 drivers copied, 3 buffer-driven tree nets over, worst pin 83.7 ps (lane2_clk_root2797/A)
   Clock slew: port lane1_clk branch clkbuf_0_lane1_clk of 532 sinks delayed 25.7 ps (wanted 27.5) by 1 buffers, last BUFx4_ASAP7_75t_L; largest offset from the mean 22.1 ps, was 46.5
   Clock slew: port lane2_clk branch clkbuf_0_lane2_clk of 532 sinks delayed 26.1 ps (wanted 28.0) by 1 buffers, last BUFx4_ASAP7_75t_L; largest offset from the mean 10.6 ps, was 35.4
   Clock slew at the end of the tree stage, target 64.0 ps: 2 drivers moved, 0 leaf buffers resized to BUFx12_ASAP7_75t_L, 1 drivers copied, 2 buffer-driven tree nets over, worst pin 76.4 ps (clknet_3_0_0_correlator__capture_clk_split_02744/A)

Root padding left the core tree as built at a mean of 390.0 ps (no
padding) and padded the lanes to 347.2, 348.4, 358.6 and 357.1 ps and the
APB tree to 355.9 ps, all at SS on the estimate. The timing repair placed
2,398 hold buffers and left setup at +0.5 ps and hold at +1.1 ps (func,
worst of SS, TT and FF, estimate); the shift session placed 621 and took
shift hold from -97.7 to +4.4 ps.

2. Clock slew on the global route's wires
=========================================

Run 17b's one functional hold miss at the global route (combiner column 4,
``code[0]`` scan input, -11.6 ps at FF) came from its capture clock: the
leaf buffer ahead of the capture register sat on a net
(``clknet_5_20__leaf_core_clk_regs``, nine loads over 104 um) that read
53.7 ps at SS on the tree stage's estimate and 127.8 ps on its global route,
and the late leaf put the capture register 50.8 ps after the launch
register, net of the common path. Forty clock pins were over 70 ps there.
On release 1.0's global-route block (run 17a) the pin that sign-off's
extraction read worst (``clkbuf_leaf_7_core_clk_regs/A``, 112.1 ps at SS)
read 125.7 ps, so the global route reads clock nets above extraction, and
the placement estimate reads some of them far below.

``flow/route_clock_slew.tcl`` now runs the tree stage's moves and driver
copies (``flow/clock_slew_procs.tcl``, split out of the tree stage's
script) right after global routing, before repair_design, on the global
route's wires: each changed net is routed again in an incremental global
route before it is judged, against 76 ps (80 ps less
``ROUTE_CLOCK_SLEW_MARGIN`` = 5%). Two tool traps were found in a trial on
run 17b's global-route block. After an odb swapMaster, and after the
timer's netlist commands (disconnect_pin, delete_instance), the resizer
refuses every later command with ``EST-0104 inconsistent parasitics state``
(estimate_parasitics does not clear the estimator's list of changed nets),
so the route stage does not resize, and a copy is undone with odb calls.
And insert_buffer stops on signal 8 unless a detailed placement has run in
the session. On run 18's global route::

   Clock slew after global routing, target 76.0 ps: 4 drivers moved, 0 leaf buffers resized to BUFx12_ASAP7_75t_L, 5 drivers copied, 2 buffer-driven tree nets over, worst pin 86.2 ps (clkbuf_leaf_10_core_clk/A)

After the whole stage, one pin was over 80 ps on the global route's wires
(``clkbuf_leaf_10_core_clk/A``, 86.2 ps at SS, a net of three loads with
one 77 um from its driver, which the copy step passed over since it took
nets of four loads and more) and one over 76 ps (77.7 ps); the next was
73.2 ps. Commit 7168179 lets the route stage copy drivers of nets of two
loads and more; it was written after run 18's route stage and is not in
run 18.

3. Hold leftovers and the route gate
====================================

The global-route stage took 1 hour 12 minutes at a peak of 5.0 GB. Global
routing had no overflow (``Total 5753399 1098106 19.09% 0 / 0 / 0``,
799,550 um); repair_design took 22 minutes for 238 slew violations,
1 capacitance violation and 1,488 long wires (2,281 buffers, 178 cells
resized); the setup repair left +0.4 ps on the global route's parasitics;
the hold repair took 27 minutes, placed 2,188 buffers for 2,182 endpoints
and stopped again with one endpoint left (``correlator/side_held[102]``,
-11.3 ps, ``RSZ-0064``), the same register group as release 1.0's only
functional sign-off miss (``side_held[92]``).

``flow/hold_leftovers.tcl`` now gives each endpoint that the repair leaves
under half its margin (5 ps) a BUFx2 in front of its pin, placed beside it,
in up to three rounds, where the endpoint keeps 60 ps of setup slack. It
runs after the global-route hold repair and after each shift session. On
run 18::

   Hold leftover round 1: correlator/side_held[102]$_DFF_P_/D -11.3 ps, setup 751.4 ps, BUFx2_ASAP7_75t_R hold_leftover_1_0
   Hold leftover round 2: correlator/side_held[102]$_DFF_P_/D 0.7 ps, setup 722.1 ps, BUFx2_ASAP7_75t_R hold_leftover_2_0
   Hold leftovers: 11 buffers, 0 endpoints under 5.0 ps

The route shift session took 3 minutes 26 seconds, placed 117 buffers for
82 endpoints and took shift hold from -4.7 to +9.4 ps (worst of the three
corners, with the inputs 15 ps early); its leftover step found nothing.

The route gate (``make route-gate`` on the stage's database) passed, the
first gate passed by a 1.1 block::

   HOLD-SLACKS func SS: 27716 endpoints under 100 ps, worst 25.8 ps (scan 17693, register 9834, input 42, sram 139, output 8)
   HOLD-SLACKS func TT: 31405 endpoints under 100 ps, worst 15.8 ps (scan 17864, register 12771, sram 626, input 47, output 97)
   HOLD-SLACKS func FF: 33710 endpoints under 100 ps, worst 9.4 ps (register 14606, scan 17924, sram 1034, input 47, output 99)
   HOLD-SLACKS shift SS: 28229 endpoints under 100 ps, worst 25.8 ps (scan 17693, register 9910, sram 139, input 451, output 36)
   HOLD-SLACKS shift TT: 33361 endpoints under 100 ps, worst 15.8 ps (scan 17864, register 12854, sram 626, output 102, input 1915)
   HOLD-SLACKS shift FF: 35651 endpoints under 100 ps, worst 9.4 ps (register 14660, scan 17924, sram 1034, output 107, input 1926)

4. Detailed routing, once
=========================

Detailed routing started at once on the gated block and ran once. Its
seven passes took the violations from 29,221 after the first to 3,418,
2,238, 56, 10, 1 and 0; detailed_route took 1 hour 35 minutes and the
stage with fill 1 hour 43 minutes, at a peak of 41.5 GB (run 13: 85
minutes at 40.0 GB, then 77 minutes again for the hold ECO's second route).

On the routed block (``5_route.odb``, before the ECO stage), ``make
hold-buffers`` and ``make utilization`` read::

   functional path                                                 3652
   scan hop between clock leaves                                   1669
   input port                                                       213
   functional path and scan hop between clock leaves                208
   SRAM macro pin and functional path                               179
   SRAM macro pin                                                    42
   scan hop within one clock leaf                                     2
   functional path and scan hop within one clock leaf                 1
   total                                                           5966
   of these placed after detailed routing                             0

   pass  SLVT 23722 of 104834 cells, 22.6%, at most 32%
   info  utilization 62.0% (standard cells, taps and macros over the core)

against release 1.0's 5,751 hold buffers, 102,769 placed cells, 23.3% SLVT
and 61.4% routed utilization (run 13).

5. Final stage
==============

The final report and the GDS of the routed block ran as in the flow. The
clock window ECO then read the core tree on the flow's extraction at
314.0 to 436.0 ps, a window of 122.1 ps (release 1.0's routed block: 98.5
ps), and stopped the stage after its six rounds at 75.2 ps against its
74 ps target::

   clock ECO core_clk before: 15692 sinks, 314.0 to 436.0 ps, window 122.1 ps
   clock ECO core_clk round 6: 2 cells swapped, 338.2 to 413.4 ps, window 75.2 ps
   Error: eco_clock.tcl, 271 clock ECO left 1 clock windows over its target

Run again by hand with ``ECO_CLOCK_ROUNDS=10`` it met the target in the
seventh round (72.5 ps, 137 tree cells swapped), and commit d6f27d9 gives
the flow ten rounds. Sign-off's slacks of the block after the clock ECO
(``signoff run --only slack``, the ECO stage's step)::

   FAIL  slack        39 of 42 items passed, 192 s
        fail setup/func/SS: -0.027263 ns (at least 0), alignment/lane_read$_SDFF_PN0_/QN to g_lane[3].receiver/read_word[10]$_DFFE_PP_/D; 11 of 55148 endpoints miss, by 0.1236 ns in all
        fail hold/func/FF: -0.008637 ns (at least 0), correlator/side_held[85]$_DFF_P_/QN to correlator/side_identity[32]$_DFF_P_/SI; 8 of 36952 endpoints miss, by 0.02281 ns in all
        fail hold/shift/FF: -0.008637 ns (at least 0), correlator/side_held[85]$_DFF_P_/QN to correlator/side_identity[32]$_DFF_P_/SI; 8 of 37059 endpoints miss, by 0.02281 ns in all

The other 39 items of the check passed.

The setup miss runs through a 122.6 ps HB4xp67 delay cell
(``g_lane[3].receiver/hold11063``) that the route shift session placed.
The shift sessions read their database and never set the flow's dont-use
list, on which ``*xp*`` stands, so they placed 736 HB4xp67 cells in all
(621 after the tree stage, 115 after global routing), and being
hold-only sessions they cannot see that a cell on a path shared with the
func mode spends func setup. Commit 0da7302 sets the list in those
sessions; repeated at SS and FF on run 18's tree-stage database, the tree
stage's shift session then placed 973 buffers, no ``*xp*`` cell, and left
shift hold at +5.0 ps.

The hold misses follow the clock window ECO, which moved the core tree's
latest sinks earlier and its earliest later after the gate had judged
hold: the scan hops of ``correlator/side_identity`` lost up to 24 ps from
the global route to sign-off (section 6). (Correction, from run 19's
record, section 2: the flow's extraction of this routed block before the
ECO already reads ``side_identity[32]/SI`` at -8.7 ps at FF, so these
misses come from the clock's drift from the global route to extracted
wires, not from the ECO.) The swap step then swapped 13
cells in shift and left one endpoint 0.3 ps short::

   hold swap ECO shift: 13 cells swapped, 3 endpoints left under 2.0 ps
   hold swap ECO shift: still missed correlator/side_identity[32]$_DFF_P_/SI -0.3 ps (fast)
   Error: eco_hold_swap.tcl, 373 hold swap ECO shift: 1 endpoints still miss hold after the swaps

so the final stage stopped there, as it must, and run 18 has no final
database after the swaps and no sign-off verdict.

6. Drift from the global route to sign-off
==========================================

``make hold-drift`` from the route gate's tables (run 18's global-route
block) to sign-off's slacks of the block after detailed routing and the
clock window ECO, in ps, negative where slack was lost. The figures hold
both the step from the global route's parasitics to the extraction and
the clock ECO's swaps, so they are an upper bound of the extraction's own
drift for the core tree's registers:

=====  ======  ========  =========  ======  ======  ======  ======
Mode   Corner  Class     Endpoints  Worst   5%      Median  95%
=====  ======  ========  =========  ======  ======  ======  ======
func   FF      input     47         -11.4   -2.9    -1.9    -1.2
func   FF      register  14,606     -21.5   -5.6    -0.7    +4.4
func   FF      scan      17,924     -23.8   -2.2    -0.5    +1.1
func   FF      sram      1,034      -12.0   -4.4    +3.9    +14.9
func   SS      register  9,834      -36.1   -7.8    -1.5    +7.7
func   TT      register  12,771     -26.1   -7.0    -1.0    +5.7
shift  FF      input     1,926      -21.6   -13.2   -8.8    +3.5
shift  SS      input     451        -33.3   -21.9   -3.7    +4.1
shift  TT      input     1,915      -21.1   -16.8   -11.0   +4.5
=====  ======  ========  =========  ======  ======  ======  ======

The shift inputs, which the route shift session times 15 ps early, lost up
to 33 ps but kept their hold (no input is among sign-off's misses).
Register and scan endpoints lost up to 36 ps, and one in twenty of them
more than 2 to 8 ps, which the 10 ps margin of the global-route repair did
not cover where the clock ECO moved a capture leaf later.

What the run showed
===================

With the clock nets repaired on the global route's wires and a buffer at
each endpoint that hold repair leaves, the 1.1 block passes the route gate
and routes once, to 0 violations, in 1 hour 35 minutes. Two causes keep it
from signing off, both found here. The shift sessions placed delay cells
from the dont-use list, one of which cost func setup 27.3 ps (fixed in
0da7302, not yet run through the route). And the clock window ECO, which
still runs after detailed routing, starts from a core window of 122.1 ps,
needs seven rounds and 137 swaps, and opens hold by up to 24 ps on scan
hops after the gate has judged it, more than the swap step can mend. The
next run should close the core window before the global-route hold repair,
on the global route's wires, so that the gate judges the tree that sign-off
times, and should find why the core tree's window grew from 98.5 ps in
release 1.0 to 122.1 ps (the route stage's driver copies and the tree
stage's port buffer add a stage to some branches).

What was not run
================

The final stage stopped at the shift swap step, so run 18 has no final
database, no ``make signoff``, no sign-off verdict and none of the own
checks of the final block (utilization, SLVT share, power and drop were not
measured). Commits 7168179 (driver copies of nets of two loads on the
global route), f0f8f82 (tree stage at SS and FF, the gate's corners side by
side), d6f27d9 (ten clock ECO rounds) and 0da7302 (dont-use list in the
shift sessions) came after the stages they change had run, and are not in
run 18. The own clock-slew and clock-report checks, pointed by hand at the slack
run's layout and SPEFs, both stopped with ``CHECK FAIL: 1280 loaded nets
have no parasitics in the SPEF``, the first being the tree nets whose names
hold a slash (``clkbuf_0_correlator\/accumulate_clk/Y``), which the SPEF
writes as ``clknet_0_correlator/accumulate_clk`` under its ``|`` divider.
Sign-off's layout names that net ``clknet_0_correlator/accumulate_clk``
and the flow's database ``clknet_0_correlator\/accumulate_clk``; the check
stopped the same way with either database. Why the names do not meet was
not found in this session, so the 1.1 block has no clock-slew or
clock-window figure on sign-off's extraction, and ``make signoff``, which
runs both checks on sign-off's layout and SPEFs, would stop on them too
unless this is settled.
The flow's time to the GDS is therefore not known; the stages that
ran took 52 minutes (tree), 2 (tree shift session), 72 (global route), 3
(route shift session), 10 (route gate, sequential; 2.6 side by side) and
104 (detailed routing and fill), at a peak of 41.5 GB in detailed routing.
