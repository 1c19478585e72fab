===============================================
Run 12: ECO stage on the routed block of run 11
===============================================

Run 12 is the flow's final stage with its new ECO stage, on the routed block
of run 11. ``make final`` ran in the working tree at commit 398211d, with
run 11's stamps for every earlier stage: fill, report and GDS were made again
from run 11's ``5_route.odb`` (the filled block came out byte for byte as in
run 11), and the ECO stage followed. The ECO stage has three steps, each with
its own database, given in the following table.

=================  ==========================  ===================================================
Database           Script                      Step
=================  ==========================  ===================================================
6_1_0_pre_eco.odb                              the routed and filled block
6_1_1_clock.odb    flow/eco/eco_clock.tcl      clock tree cells swapped between threshold variants
6_2_eco.odb        flow/eco/eco_hold.tcl       delay buffers from sign-off's hold slacks, routed
6_3_swap.odb       flow/eco/eco_hold_swap.tcl  the cells that launch the last misses one step slower
=================  ==========================  ===================================================

A clean clone of commit 398211d was started beside it at 12:53 and stopped
during its tree stage at 13:18, because its detailed routing would have
overlapped the ECO's, and the two need more than the machine's 48 GB. Its
synthesized netlist and its placed database (``3_4_place_resized.odb``) were
byte for byte those of run 11: the flow repeats exactly on 8 threads.

1. Clock window
===============

In run 11 the core tree's sinks spread over 98.5 ps at the slow corner
against 80. The latest sinks (389 to 409 ps) all sat behind the buffers that
split long leaves after the tree stage, which add one stage to the leaves
they split and none to the rest of their tree. The earliest (310 to 329 ps)
sat on the gated branches of the correlator's hold and divider registers.
Each tail held about 1% of the 15,500 sinks.

``flow/eco/eco_clock.tcl`` swaps tree buffers and clock gates between LVT,
RVT and SLVT, which share one layout of pins, so that no wire changes. A
cell above late sinks only goes one step faster, one above early sinks only
one step slower, in rounds on the flow's own extraction, until the window
is at most 74 ps. A cell is taken only where none of its sinks would leave
the window on the other side and where the registers whose timing the move
spends keep 10 ps of setup slack. Its log::

   clock ECO core_clk before: 15500 sinks, 310.1 to 408.6 ps, window 98.5 ps
   clock ECO core_clk round 1: 12 cells swapped, 316.4 to 402.2 ps, window 85.7 ps
   clock ECO core_clk round 2: 6 cells swapped, 322.9 to 397.7 ps, window 74.7 ps
   clock ECO core_clk round 3: 2 cells swapped, 322.9 to 394.4 ps, window 71.5 ps

Of the 20 cells, 12 went from LVT to SLVT (seven split buffers and five
gated branch buffers above split leaves) and 8 from LVT to RVT (the hold and
divider branches and one register leaf). The lane trees were inside the target already. The own clock
report on sign-off's extraction of this block (``signoff run --only slack``
inside the ECO stage) then read::

   core_clk   slow     15500    348.9    322.9    394.4     71.5     76    27.3
   core_clk   fast     15500    215.4    197.2    255.6     58.5     76    19.1
   CLOCK-REPORT PASS

The flow's extraction and sign-off's gave the same window before and after,
to 0.1 ps. Sign-off's setup slack stayed at +8.9 ps.

2. Hold
=======

Sign-off's slacks of the block after the clock ECO are given in the
following table.

==========  ========  ==================  ====================================
Mode        Corner    Worst hold          Endpoints under 0
==========  ========  ==================  ====================================
func        FF        -3.9 ps             3
shift       SS        -21.8 ps            588 (lane 0 and 3 inputs, scan_in)
shift       TT        -27.9 ps            463
shift       FF        -27.9 ps            407, 7 of them internal
==========  ========  ==================  ====================================

The hold ECO gave 27 endpoints and 66 input ports 115 delay buffers
(BUFx2_ASAP7_75t_R), each chain sized for every corner where its endpoint
misses. Seven lane 2 read words got fewer buffers than they need, for their
setup slack of 36 to 68 ps; these are left to the swap step.

Routing only the nets that the buffers touched failed again, as in run 11:

=========  ==================================================  ===========================
Attempt    Stop                                                Violations before the stop
=========  ==================================================  ===========================
1          DRT-1231 at repetition/r_x1[6]/SE, 30% into the     608
           first pass
2          the net of that pin unrouted first; DRT-1231 at     2,371 after the first pass,
           correlator/energy_ring[204]/SI in the third pass    1,835 after the second
=========  ==================================================  ===========================

Neither pin has a new cell within 2 um. On a routed block the router finds
no access point where other nets' wires already cover a pin's access points,
and it stops when it rips up such a pin's net. Each full pass over the block
took 20 to 23 minutes at 38 to 40 GB, however few nets had changed. The ECO
now removes every signal and clock wire and keeps the global route's guides
(``ECO_ROUTE_SCOPE = all``, commit 4c5f02a), so that detailed routing starts
as in the route stage. That run, by hand with the step's own commands from
the ECO databases above, took 94 minutes, 87 of them in detailed routing at
a peak of 40.9 GB, and ended clean::

   [INFO DRT-0199]   Number of violations = 29589.    (first pass; route stage 29787)
   [INFO DRT-0199]   Number of violations = 3353.
   [INFO DRT-0199]   Number of violations = 83.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off's slacks of that block (``signoff run --only slack``) had no hold
miss left: the worst was +0.7 ps in shift at FF (lane 2's read_word[4]), and
three endpoints were under 2 ps. Setup went from +8.9 to +7.8 ps at SS. The
only failed item was the pending row of slack, with nothing failing under it,
and the row was removed.

3. Last hold misses
===================

``flow/eco/eco_hold_swap.tcl`` took the three endpoints under 2 ps and made
the lane 2 buffer words that launch them one step slower, with no cell or
wire added::

   hold swap ECO: 3 endpoints under 2.0 ps
   g_lane[2].receiver/g_entry[1].entry_word[4]   SDFHx1 LVT -> RVT  (0.7 ps)
   g_lane[2].receiver/g_entry[3].entry_word[24]  SDFHx1 LVT -> RVT  (0.9 ps)
   g_lane[2].receiver/g_entry[1].entry_word[20]  SDFHx1 LVT -> RVT  (1.8 ps)
   hold swap ECO: 3 cells swapped, 0 endpoints left

The final report and the GDS followed. The steps after ``make final`` was
stopped (the hold ECO, the report, the slacks, the swaps, the report and
the GDS) ran by hand with the commands of ``flow/flow.mk`` at commit
4c5f02a, because the first ``make final`` had started with the routing of
the touched nets only. ``make hold-buffers`` on the final block counts 5,751
hold buffers (5,636 in run 11): 219 on input ports (131), 3,110 on
functional paths (3,088), 1,424 on scan hops between clock leaves (1,419).

4. Sign-off
===========

``make signoff SIGNOFF_AFTER= SIGNOFF_ARGS=--record`` ran at commit 4c5f02a
on the final block, with the slack row removed from ``signoff/pending``.
``signoff run`` took 41 minutes and gave SIGNOFF PASS: 28 checks passed,
and frozen, antenna, rebuilt, levels, faults and record had nothing to
judge. The record check wrote 16 figures to ``runs/signoff.csv``. The project's own checks
then started inside ``make signoff``. The first, the four-state simulation,
passed. The second, the scan shift check, names the final database as its
prerequisite, and the final stage's stamp no longer matched the committed
flow files (the ECO steps after ``make final`` had run by hand), so make
began to build the final stage again, overwrote the final database with the
block before the ECO and started the hold ECO. It was stopped within 15
minutes, the final database was made again from ``6_3_swap.odb`` with the
final report and the GDS (the same file sizes as the signed-off block, and
sign-off's own export and parasitics were not touched), and the stamp now
holds the committed files. The other own checks then ran by their make
targets with the variables that ``make signoff`` gives them, and all passed:
scan shift, Gray-bus table, restart table, clock report, clock-pin slew,
utilization and hand-off views. ``build/signoff/summary.txt`` was therefore
not written for this run.

==============================  ==============================  ==============================
Figure                          Run 11                          Run 12
==============================  ==============================  ==============================
Setup, func, SS                 +8.9 ps                         +7.8 ps
Hold, func, FF                  -4.0 ps (4 endpoints)           +2.5 ps
Hold, shift, SS                 -22.2 ps (615 endpoints)        +9.7 ps
Hold, shift, TT and FF          -27.5 and -27.4 ps (416, 355)   +6.7 and +2.5 ps
Worst register clock pin slew   31.7 ps                         29.3 ps
Worst data slew at SS           under 0.32 ns                   0.2823 ns
Static drop, VDD                1.55% (10.9 mV)                 1.56% (10.9 mV)
Static drop, VSS                1.94% (13.6 mV)                 1.94% (13.6 mV)
Power on the workload           67.1 mW                         67.1 mW
Hold buffers                    5,636                           5,751
Cells placed                    102,654                         102,769
Core clock window, SS           98.5 ps                         72.3 ps
==============================  ==============================  ==============================

What the run showed
===================

Sign-off's own slacks, read into the flow, close hold where the flow's timer
cannot: the shift misses at the lane and scan inputs came from sign-off
timing each input from a register in another tree than the input's
registers, with no common-path credit, which the flow's shift sessions did
not model. The flow-side fix would time each input there from a register of
another tree (the worst that sign-off's choice can give); it is written and
not made, so that the release run repeats run 12 and its ECO stays the same.

Detailed routing of an ECO on this block needs the whole router: routing the
touched nets alone stopped with DRT-1231 on pins that no new cell was near,
and a full pass costs 20 minutes whatever changed. Routing every wire again
from the guides took as long as the route stage and ended clean on the first
attempt. The ECO stage therefore adds about an hour and a half to a run, and
a clean run to sign-off takes about five and a half hours on 8 threads.

The clock window is closed without touching a wire, but its cause, the leaf
split's extra stage on some leaves, stays in the tree stage.
