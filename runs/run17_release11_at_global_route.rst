======================================================================
Run 17: spare cells, clock-path limit and hold, judged at global route
======================================================================

Run 17 is the first run of the changes for release 1.1: 48 spare-cell
clusters in the RTL and the floorplan, an 80 ps clock-path transition limit
in both SDCs with its repair in the tree stage, and hold sessions that time
every input from the worst reference that sign-off can choose, at SS, TT and
FF, so that the ECO stage after detailed routing only swaps cells. It has two
parts, both on 8 threads:

* Run 17a rebuilt release 1.0's flow from a clean clone of 267cbbd to the
  global route (21:19 to 22:44 on 2026-12-26), as the base on which the new
  hold timing and the tree-stage repair were measured.
* Run 17b ran the new flow on main from synthesis through the tree stage at
  commit a912d09 (23:25 to 00:23), then the global-route stage on that tree
  three times, at a912d09, 92f295e and f5489fd (section 4).

Neither part ran detailed routing, so no sign-off figure of the 1.1 block
exists yet, and the drift from the global route's parasitics to sign-off's
extraction was not measured on this flow.

1. Spare cells
==============

The floorplan stage's dead-logic removal took every spare logic cell and
flop (``Removed 1356 unused instances``, against 12 without the spares),
because none of their outputs reaches anything. A hook ahead of it
(``flow/keep_spares.tcl``) marks every spare dont-touch, and the scan swap
clears the mark on the flops that it replaces, because odb refuses any
connection to a dont-touch instance (ODB-0369) and the flops must join the
clock tree and the chains. ``flow/place_spares.tcl`` then packs each cluster
at its point of the rule (specification, section 11.5) before the chains are
stitched, and fixes it (FIRM). The outline derived from the synthesized area
grew by 334 um2 with the spares, to 48,503 um2 against the die-area goal of
48,170 um2, so the flow now takes release 1.0's die and core as given.

``make spares`` on the placed block of run 17b::

   pass  every one of 92095 placed standard cells within 30 um of a cluster centre (0 beyond, largest 23.73 um, repetition/_5979_ at 75.44 55.76)
   pass  every spare cell fixed (0 not: )
   pass  every spare logic and tie cell dont-touch (0 not: )
   SPARE-CELLS PASS

The 48 clusters hold 1,536 cells, 1.64% of the placed standard cells.
``make spares-demo`` removes three clusters and must fail, and does
(``FAIL  45 spare clusters``). Sign-off's function checks at 9612385 passed
with the spares in the RTL: design, bench, coverage (100% of lines and
branches) and mutants (28 of 30 and 18 of 20, the survivors of run 15), and
so did the four-state and long-window runs.

2. Clock-path transition
========================

Both SDCs now set ``set_max_transition -clock_path 80 [all_clocks]``, under
a tenth of the core period and the last point of the kit's slew tables
before 160 ps. ``make clock-slew`` takes the limit from each mode's SDC and
fails on any tree pin over it; ``make clock-slew-demo`` must see it fail with
the limit cut to 20 ps and with the limit left out, and did. On release 1.0's
tree (run 17a, placement estimate) 41 pins were over at SS, the worst
127.0 ps at ``clkbuf_0_lane2_clk/A``. The causes were the tree builder's
last-level buffers left at their branch points up to 45 um from their
loads, an ICGx4 driving a 25 fF macro clock pin, and clock ports 90 to
130 um from their tree's root. The tree stage now moves such drivers to the
centre of their loads, gives the SRAM clock gates ICGx8DC and places the
root padding halfway along the port wire.

On run 17b's tree (placement estimate) eight pins were still over::

   clknet_3_0_0_correlator__capture_clk_split_42748/A           slow     99.8  limit 80
   clkbuf_leaf_5_core_clk_regs/A                                slow     92.9  limit 80
   CLOCK-SLEW FAIL (func): 1 misses

and ``make clock-report`` read a core mean of 389.9 ps and a window of
143.0 ps at SS on that estimate, with lane 1's port registers 33.6 ps from
their mean (30 ps allowed). Commit 5429158 on the tree stage (single-load
nets, moves legalized before they are judged, driver copies, the repair
again at the end of the stage, and lane branch balancing) was written after
run 17b's tree stage had started, and is not in run 17b.

3. Hold sessions
================

Three causes kept the flow from seeing release 1.0's shift misses before
sign-off did. The shift sessions read the kit's clock gate view, whose
enable condition holds every gate shut under scan_en = 1, so that only
7,047 of 17,833 registers had a clock there (``flow/hold_liberty.tcl`` now
reads the gate as sign-off does, and all 17,824 scan registers have one).
Each session chose its own input reference, which in shift often lay in
the same tree as the input's registers and so got common-path credit that
sign-off's choice need not give. And the typical corner was not loaded.
Every hold session now times each input group from the register clock pin
that shares the least clock path with its capture registers, nearest the
mean arrival (``flow/hold_reference.tcl``), at SS, TT and FF. Re-issuing
``set_input_delay -min`` with a new reference pin was seen to replace the
pin in OpenSTA (a path from ``lane0_data[0]`` changed its reference from a
report register to a correlator register).

On run 17a's global-route block, timed this way, the worst hold slacks were
as in the following table, against release 1.0's sign-off (run 11's block,
which run 17a repeats).

======  ======  ================  ================  ====================================
Mode    Corner  Flow (ps)         Sign-off (ps)     Worst endpoint
======  ======  ================  ================  ====================================
func    SS      +15.6
func    TT      +8.8
func    FF      -3.9              -4.0              correlator side_held[92]
shift   SS      -21.1             -22.2             scan_in[5] into a correlator phase
                                                    register
shift   TT      -22.3             -27.5
shift   FF      -26.9             -27.4
======  ======  ================  ================  ====================================

The new route shift session on that block placed 315 buffers and left
+20.7, +15.3 and +9.3 ps at SS, TT and FF. The ECO stage after detailed
routing no longer adds delay buffers or routes again (``flow/eco/eco_hold.tcl``
is removed). Its swap step takes sign-off's slacks, tries cells of the same
footprint on the launching cell and then on the path's other cells, keeps a
setup reserve, and fails where a miss is left; on tables made from run 17a's
dumps it failed, as it must, on ``scan_in[5]`` at -22.4 ps.

4. Run 17b to the global route
==============================

The tree stage (``4_1_cts``, with the typical corner loaded for its hold
repair) took 36 minutes 41 seconds at a peak of 3.9 GB, against
16 minutes for the tree stage with its shift repair in run 13. Its repairs left setup at
-1.0 ps and hold at -4.3 ps (func, worst of the three corners, placement
estimate), with 2,965 hold buffers; the shift session after it placed 712
buffers and left +4.6 ps.

The first global-route stage stopped after 64 minutes (peak 4.9 GB)::

   [WARNING DPL-0005] Overlap check failed (1).
    g_spare\[0\].spares/xor_0 (XOR2x1_ASAP7_75t_R) overlaps g_spare\[0\].spares/flop_3 (SDFHx3_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

A repair had sized a spare flop up to SDFHx3 in its fixed cluster. Before
the stop, global routing had no overflow (``Total 5753400 1094802 19.03%
0 / 0 / 0``); repair_design took 22 minutes for 228 slew violations and
1,473 long wires (2,252 buffers); the setup repair took 93 s for 185
endpoints; and the hold repair took 28 minutes, placed 2,388 buffers for
2,273 endpoints and stopped with one endpoint in combiner column 4
(``operand_digits[0].digit_controls[2].field_control[0].code[0]``) at
-11.6 ps, with ``RSZ-0064 Unable to repair all hold checks within margin``.

The second attempt (commit 92f295e) made the spare flops dont-touch from
the start of the global-route stage, since their clock and chain
connections are final after the tree stage. It stopped 15 minutes in,
inside repair_design::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_spare\[46\].spares/flop_1/SI' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net correlator/column_sums\[60\]

A spare flop's scan input sits on the functional net of the flop before it
in the chain, since SDFH has only QN, and the resizer stops when a buffer
must go ahead of a dont-touch pin. The mark was taken out again, and the
larger RVT scan flops (SDFHx2 to SDFHx4) joined the dont-use list instead
(commit f5489fd): the spare flops are SDFHx1 RVT and the block's own flops
are LVT, so no repair can size a spare flop up. The swap step of the ECO
stage passes over dont-touch cells, which are the spare logic and tie
cells.

The third attempt (commit f5489fd) passed the point where the second had
stopped: global routing again had no overflow, and repair_design took
24 minutes for 228 slew violations, 2 capacitance violations and 1,473 long
wires (2,268 buffers, 170 cells resized). The setup repair left +0.8 ps on
the global route's parasitics. The hold repair took 29 minutes, placed
2,407 buffers for 2,291 endpoints and stopped again at the same endpoint in
combiner column 4 at -11.6 ps (``RSZ-0064``). The stage ended with its
database after 1 hour 5 minutes at a peak of 4.9 GB, with no overlap, so
no spare flop was resized. Its route shift session was running when the
session had to land, so its figures and the route gate's are not in this
record; by the repair's own figure the gate would refuse the block in func
mode.

5. Route gate
=============

Detailed routing now starts only when hold is met on the global route's
wires in both modes at SS, TT and FF, with the inputs timed from the worst
reference (``make route-gate``, part of the route stage). On run 17a's
global-route block it failed, as it must::

   route gate: HOLD-SLACKS func FF: 33431 endpoints under 100 ps, worst -3.9 ps (register 14546, scan 17736, sram 999, input 51, output 99)
   route gate: HOLD-SLACKS shift FF: 35612 endpoints under 100 ps, worst -26.9 ps (input 2168, register 14602, scan 17736, sram 999, output 107)
   route gate: hold not met, or not six tables

The gate has not run on run 17b's block, since its global-route stage
did not finish in this session.

What the run showed
===================

Timed as sign-off times it, the flow now sees at the global route what
sign-off saw on release 1.0: on run 17a's block the worst input and
register misses read within about 5 ps of run 11's signed-off figures in
both modes, and the new route shift session mends them there. The spare
cells need protection at each step that can remove, move or resize them:
dead-logic removal in the floorplan, the placers (fixed status), and the
resizers, where a dont-touch mark on the flops breaks buffering of the
functional nets that their scan inputs share.

The tree stage now takes over twice as long with the typical corner loaded.
In its log the root padding alone, which estimates the wires again for
every trial buffer, took about 15 minutes. The clock window ECO still runs after detailed
routing, where it closed the core window by 27 ps in run 12, so hold met at the
global route can open again after it. The next run should therefore move
the clock window swaps ahead of the global-route hold repair, measure the
drift from the global route's parasitics to sign-off's extraction per
endpoint class with ``make hold-drift`` on a routed block, and only then run
detailed routing once.

What was not run
================

Detailed routing, the ECO stage, sign-off and the own checks of the routed
block did not run on the 1.1 flow, so the margins at the global route still
rest on the drift figures of runs 9 to 13 and on run 17a's comparison with
run 11's sign-off, and the drift of the lane inputs is not measured. The
flow's time and peak memory to the GDS are therefore not known.
