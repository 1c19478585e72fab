======================================================================
Run 20: clock mean, spare supplies and the route stage without derate
======================================================================

Run 20 is a development run of release 1.1's flow on 8 threads, with
trials on run 19's databases beside it. It took run 19's tree stage
(``4_cts.odb``, the same file as run 19's) through the route stage, the
route shift session and the route gate of 225366e, started by hand with the
recipes of ``flow/flow.mk`` (script ``dev20_chain.sh`` in a scratch folder,
not kept). It was stopped on purpose once the route gate had passed, before
detailed routing, so that its 41 GB detailed route would not share the
machine's 47 GB with the clean-checkout run that had started meanwhile
(run 21). It is not a ``make signoff`` from a clean checkout.

1. Route stage without the widened hold derate
==============================================

225366e sets ``ROUTE_HOLD_CLOCK_DERATE`` to 0. The trial of be24aa0's 0.05
on run 19's tree (variant ``grt20``, started in session 20 and stopped with
it) had found 5,192 endpoints under the route stage's 10 ps hold margin
from -63.8 ps (at ``repetition/groups[0].slots[0].memory/macro/wd_in[29]``),
and about 16 minutes and 120 iterations later still read -35.9 ps at
``g_spare[11].spares/flop_1/SI``. Run 19, with no widening, passed sign-off's
hold in both modes at every corner (+3.75 ps at FF).

Run 20's route stage (1 hour 29 minutes 42 seconds, peak 5.0 GB):

- Global routing: no overflow (``Total 5753401 1101745 19.15% 0 / 0 / 0``),
  pin access 376 s.
- Clock repair on the global route's wires against 62.4 ps (0fc95a0's 22%
  margin), with 482bb04's kept copy: 16 drivers moved, 13 copied, two
  buffer-driven tree nets left over the aim, worst pin 64.6 ps
  (``clkbuf_1_0_0_core_clk/A``; run 19: 75.7 ps against 76 ps)::

     Clock slew after global routing, target 62.4 ps: 16 drivers moved, 0 leaf buffers resized to BUFx12_ASAP7_75t_L, 13 drivers copied, 2 buffer-driven tree nets over, worst pin 64.6 ps (clkbuf_1_0_0_core_clk/A)

- repair_design 1,395 s (2,288 buffers in 1,516 nets), setup repair 107 s.
- Hold repair 2,107 s for 2,390 endpoints under the margin (run 19: 2,491),
  2,525 buffers, ``RSZ-0064`` with ``repetition/groups[1].gather[104]/SI``
  at -10.3 ps; the leftover step placed 32 buffers in two rounds and left
  no endpoint under 5 ps.
- Route shift session 4 minutes 22 seconds (4.0 GB): 324 endpoints from
  -11.3 to +10.0 ps with 688 buffers.

The route gate passed, within 0.3 ps of run 19's tables::

   route gate: HOLD-SLACKS func SS: 27837 endpoints under 100 ps, worst 22.4 ps (scan 17696, register 9943, input 47, sram 134, output 17)
   route gate: HOLD-SLACKS func TT: 31327 endpoints under 100 ps, worst 15.8 ps (register 12801, scan 17870, sram 520, input 48, output 88)
   route gate: HOLD-SLACKS func FF: 33573 endpoints under 100 ps, worst 5.2 ps (register 14547, scan 17918, sram 961, input 48, output 99)
   route gate: HOLD-SLACKS shift SS: 28830 endpoints under 100 ps, worst 22.4 ps (scan 17696, register 10137, sram 134, input 859, output 4)
   route gate: HOLD-SLACKS shift TT: 33503 endpoints under 100 ps, worst 15.8 ps (register 12879, scan 17870, sram 520, input 2132, output 102)
   route gate: HOLD-SLACKS shift FF: 35752 endpoints under 100 ps, worst 5.2 ps (register 14601, scan 17918, sram 961, output 105, input 2167)

2. Clock mean in the clock ECO
==============================

Run 19's core mean at SS read 368.7 ps after its window ECO, on the flow's
extraction and on sign-off's alike, over the specification's 335 to
365 ps. On that block (``6_1_1_clock.odb`` with the final report's SPEF)
the tree cells at each depth from the port were counted and moved:
depths 0 to 9 are cuts above all 15,692 core sinks (1, 2, 3, 5, 9, 15, 24,
43, 72 and 186 cells), and one threshold step faster at depth 0 (the root
buffer, BUFx12 LVT) moved the mean to 362.3 ps, depths 0 and 1 to
358.0 ps, 0 to 2 to 353.9 ps and 0 to 3 to 349.4 ps, the window each time
within 0.1 ps of 75.9 ps.

225366e adds ``window_mean_clock`` to ``flow/clock_window_procs.tcl``:
whole levels from the root down, one step each, until the mean lies within
``ECO_CLOCK_MEAN_AIM`` (340 to 360 ps), with the window, setup, hold and
slew guards of the window rounds; the clock ECO runs it after the window
rounds and stops on a mean outside ``ECO_CLOCK_MEAN_LIMITS`` (335 to
365 ps). Run on run 19's block by hand (``eco_clock.tcl`` in a flow variant
of its own)::

   clock mean core_clk before: 368.7 ps, window 75.9 ps, aim 340.0 to 360.0 ps
   clock mean core_clk level 0: 1 cells one step faster, mean 362.3 ps, window 75.9 ps, setup 5.5, hold 3.8 ps
   clock mean core_clk level 1: 2 cells one step faster, mean 358.0 ps, window 75.9 ps, setup 5.5, hold 3.8 ps
   clock mean lane1_clk level 0: 1 cells one step slower, mean 343.0 ps, window 41.0 ps, setup 5.5, hold 3.8 ps
   clock mean lane2_clk level 0: 1 cells one step slower, mean 346.7 ps, window 19.1 ps, setup 5.5, hold 3.8 ps

(setup and hold are the session's worst, func mode, flow's extraction.)
The first run of the procedure printed setup and hold as 0.0: it compared
the timer's seconds with reserves in ps, so its guards could not have
refused anything; the conversion was fixed before the commit. With
``ECO_CLOCK_MEAN_LIMITS`` set to 335 to 350 ps the same run stopped, as it
must::

   clock ECO core_clk: mean arrival 358.0 ps outside 335.0 to 350.0 ps
   Error: eco_clock.tcl, 77 clock ECO left 1 clock windows over its target or means outside the limits

A step at the root moves every sink of the tree alike, so the paths between
the tree's own registers keep their timing; what it can move is the paths
to and from the other trees in the shift mode. Those were not timed here
(the ECO session times the func mode); the swap step after the ECO, and
sign-off, judge them.

3. Sign-off on run 19's block
=============================

``signoff run`` with every check (``-j 3``, own output folder) ran on run
19's final database after its clock ECO, with the GDS written again from
that database's DEF (the one on disk was from before the ECO's swaps).

It took 1 hour 49 minutes (15:33 to 17:22) beside the other runs and gave::

   SIGNOFF FAIL ashtabula (not signed off): 27 passed; failed: grid, ir, record; not applicable: frozen, antenna, rebuilt, levels

- grid: "2688 supply pins are on no net of their kind", the VDD and VSS
  pins of all 1,344 spare logic and tie cells (``g_spare[0].spares/and_or_0/VDD``
  and on).
- ir: "the current of g_spare[0].spares/and_or_0 ... and 1341 more cannot
  be counted, since their supply pins are on no supply net", the same
  cells.
- record: 16 of 18 items; ``cell_area_um2`` 16,758 against release 1.0's
  16,384 (within 328) and ``excepted_endpoints`` 36,880 against 36,496
  (within 2%). The spares and the new repairs move these figures, so the
  release run writes the record again (``--record``).

Every other check passed on this 1.1 block: lock, placement, size,
structure, design, crossings, lvs, macros, electrical, parasitics, corners,
slack (42 of 42), equiv, coverage, constrained, sdc, rtl, power (67.7 mW),
routing, bench, gatesim, drc, mutants, goals and faults (4 of 4). The
cause of the two supply failures: ``global_connect`` leaves the supply
pins of a dont-touch instance alone, and the spare cells are dont-touch
from the floorplan on. On run 19's placed block a plain ``global_connect``
left the same 2,688 pins open, and none once the mark was lifted.
4d828e6 (``flow/supply_connect.tcl``, sourced by ``flow/pdn.tcl``) lifts
the mark for the connection, sets it again, and stops the floorplan stage
on any supply pin left on no net; that guard refused the plain
``global_connect`` on run 19's placed block (2,688 pins), and the clean
run's floorplan stage printed "every cell's supply pins on a net".

4. Speed of the window rounds
=============================

The second clean-checkout attempt of run 21 (d72230d) spent 45 minutes in
the second round of its tree-stage window session before it was stopped
(its round 1 had swapped 503 cells, against 193 in run 19). A cell above
thousands of sinks that its setup guard refused was judged again, every
sink below it read, for each late sink under it. b678bdc keeps a refusal
for the rest of the round (no cell is swapped while a round chooses) and
reads the sinks below a cell only until the first that is short of its
reserve. Run again on run 19's tree (``4_1_cts.odb``, 8 threads), the
session chose the same 271 swaps as run 19's own session, line for line,
and ended at the same 92.0 ps, in 250 s with two undone rounds (run 19's
session, before d3b20f1 stopped such repairs after two undone rounds, went
through six and took 15 minutes 34 seconds).

5. Sign-off's clock_skew figure
===============================

``signoff run --only clocks`` on the same block gave ``clock_skew_ns`` =
0.11524. Its sink latencies (``timing/MODE/CORNER/sta.tsv``) put the figure
in the shift mode at SS, where the one test clock spans all trees: from
``g_lane[1].receiver/lane_reset_fanout/unit_rst_n`` (311.7 ps) to the core
lockup latch ``scan_lockup_6_15`` (427.0 ps), read at its falling edge; its
rising edge arrives at 397.4 ps, as does the flip-flop beside it on the
same leaf. The integration notes (section 3, "Sign-off's clock_skew
figure") give the reconciliation.

6. What is open
===============

- The clock mean step has run on run 19's block by hand only; the release
  run (run 21) is its first run inside the flow.
- No block routed with the route stage's 62.4 ps clock aim has been
  extracted: run 20 was stopped before detailed routing. On run 19's block
  a driver one threshold step faster lowered each of the three pins over
  80 ps by about 3% only (95.7 to 93.1, 95.3 to 92.7, 80.6 to 78.6 ps at
  SS), so the clock ECO cannot mend a miss of that size.
- The flow's own clock report reads every sink at the rising edge;
  sign-off's latencies read the lockup latches at the falling one
  (section 5).
