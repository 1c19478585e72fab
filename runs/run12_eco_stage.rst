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
as in the route stage, where it has always finished clean.

3. State
========

The hold ECO with every wire routed again is running; its result, the swap
step and the sign-off of the block are not in this record yet. Until they
are, run 11's routed block with the clock ECO is the best block, and it is
not signed off: hold misses in both modes as in the table above.
