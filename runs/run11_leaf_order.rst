======================================================
Run 11: scan order by clock leaf, shift hold, hold ECO
======================================================

``make place``, ``make cts``, ``make route`` and ``make final`` ran in the
working tree: placement to routing on the inputs of commit 40a0b43, the
final stage as commit 2cbeb50 runs it (fill, report and GDS, the hold ECO
off after two failed attempts, below), and then ``make signoff
SIGNOFF_AFTER= SIGNOFF_ARGS=--record``. Synthesis was reused from run 10 by
its stamp. The power grid changed, so the floorplan and every later stage ran
again. Run 10's misses called for these changes:

==============================================  ==============================================
Change                                          Run 10 miss it answers
==============================================  ==============================================
Chains reordered by clock leaf after the tree   12,470 of 16,477 hold buffers on scan hops
(flow/scan/order_by_leaf.tcl)                   between two clock leaves
Leaf split takes the dummy load inverters       27 register clock pins over 60 ps at TT, all on
                                                leaves with a clkload* cell
Shift hold session after global routing as      shift hold -20.4 ps at SS on 1,035 endpoints
well, with input margins of 35 and 15 ps
No macro halo above the banks in the grid       VDD drop 2.35% at a row whose rails had stacks
                                                only 41 um apart
repair_design with a 60 um wire limit after     2 pins at 0.3304 ns of slew, a read register
global routing                                  driving 76 um across a bank
Padding targets from run 10's offsets, last     lane 2 mean 365.2 ps against 365
padding buffer resized to the nearest size
Hold ECO from sign-off's slacks (flow/eco)      the last hold misses
==============================================  ==============================================

Hold buffers
============

``make hold-buffers`` sorts the hold buffers of a routed block by what they
feed. Run 10 and run 11 (before any ECO) are given in the following table.

==================================================  ======  ======
Class                                               Run 10  Run 11
==================================================  ======  ======
Scan hop between clock leaves                       10,880  1,419
Functional path and scan hop between leaves         1,590   234
Scan hop within one clock leaf                      774     0
Functional path and scan hop within one leaf        35      0
Functional path                                     2,250   3,088
SRAM macro pin (with or without a functional path)  856     764
Input port                                          92      131
Total                                               16,477  5,636
==================================================  ======  ======

The reorder cut the hops between leaves from 10,902 to 2,258 on the built
tree. The cells placed fell from 111,307 to 102,654 (sign-off's count) although repair_design
added 2,091 buffers on 1,450 long nets after global routing.

Flow
====

Stage times and the tree, by the flow's M5 estimate::

   floorplan and placement    9 min
   clock tree                18 min (the padding trials 12 min of it)
   shift hold, tree           1 min
   global route              42 min (repair_design 14, hold repair 19)
   shift hold, global route   2 min
   detailed route            84 min (39.7 GB peak), no violation
   fill, report, GDS          6 min

   Long clock leaf nets: 120, 264 buffers
   Gated branches padded with 21 buffers
   Root padding core_clk   built  351.8 ps,  1 buffers, mean  369.8 ps at the slow corner
   Root padding lane0_clk  built  157.4 ps,  8 buffers, mean  353.3 ps at the slow corner
   Root padding lane1_clk  built  200.7 ps,  7 buffers, mean  363.5 ps at the slow corner
   Root padding lane2_clk  built  222.1 ps,  6 buffers, mean  359.9 ps at the slow corner
   Root padding lane3_clk  built  166.5 ps,  8 buffers, mean  355.5 ps at the slow corner
   Scan order by leaf: 51 stretches, chains of 2221 2221 2220 2222 2221 2221 2221 2222 registers
   Scan order by leaf: hops between leaves 10902 before, 2258 after
   [INFO RSZ-0032] Inserted 3446 hold buffers.          (func, after the tree)
   Shift slack before repair: worst slack min -101.7
   [INFO RSZ-0032] Inserted 115 hold buffers.           (shift, after the tree)
   [INFO RSZ-0037] Found 1421 long wires.
   [INFO RSZ-0038] Inserted 2091 buffers in 1450 nets.  (repair_design, global route)
   [INFO RSZ-0046] Found 2105 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2054 hold buffers.          (func, global route)
   Shift slack before repair: worst slack min -6.7
   [INFO RSZ-0032] Inserted 21 hold buffers.            (shift, global route)

Global routing ended with no overflow (M2 at 33.0%).

Three attempts failed on the way, and each is kept here:

==========================================  ==================================================
Attempt                                     Result
==========================================  ==================================================
Tree builder's sink clusters of at most     193 leaf nets over 30 um (448 split buffers)
25 um (CTS_CLUSTER_DIAMETER), side run      against 120 with the builder's default, so short
from the same placement                     leaves are not built in the tree stage; dropped
Last padding buffer resized with            the resized cell lost its wire estimate, and the
``replace_cell``, then ``swapMaster``       trials read lane 2 at 385 ps; each trial now
without a new estimate                      estimates the wires again
Hold ECO from sign-off's slacks             28 endpoints and 66 input ports, 96 delay buffers;
(flow/eco/eco_hold.tcl)                     its detailed routing stopped with DRT-1231 (no
                                            access point) at repetition/r_x1[6]/SE after 10
                                            minutes, and again at
                                            correlator/energy_ring[204]/SI after 48 minutes
                                            with the neighbours' wires removed too
==========================================  ==================================================

The ECO stage stays in the flow behind ``FLOW_ECO=1``, and the block signed
off here is the routed block without it. Before the ECO, a ``signoff run
--only slack`` on the routed block gave the hold misses that the ECO was to
mend::

   fail hold/func/FF:  -0.004011 ns, correlator/side_identity[40] to
                       correlator/side_held[92]/D; 4 of 36760 endpoints miss
   fail hold/shift/SS: -0.022185 ns, scan_in[5] to precompensation/phase[14][10]/SI;
                       615 of 36867 endpoints miss
   fail hold/shift/TT: -0.027518 ns, 416 endpoints
   fail hold/shift/FF: -0.027398 ns, 355 endpoints
   setup_slack_ns=0.008949

The flow's own timer, with both corners in one session, gave 530 hold
misses at FF on run 10's database where sign-off gave 7, which is why the ECO
reads sign-off's slacks and not the flow's. The shift misses that remain are
at the scan and lane inputs and the lane 2 read words, where the shift
session's margins did not cover the drift to extracted wires.

Sign-off
========

``signoff run`` took 45 minutes and ended with SIGNOFF FAIL: 24 checks
passed and slack is open. Ir, clocks and electrical failed only on their
pending rows from run 10 ("nothing fails under the pending row ... remove
the row"): every item under them passed. Those rows are removed, and
``signoff run --only clocks,electrical`` on the same block then gave PASS
for both (ir was not run again). The record
check wrote 16 figures to ``runs/signoff.csv``.

==============================  ==============================  ==============================
Figure                          Run 10                          Run 11
==============================  ==============================  ==============================
Setup, func, SS                 +8.5 ps                         +8.9 ps
Hold, func, FF                  -11.2 ps (7 endpoints)          -4.0 ps (4 endpoints)
Hold, shift, SS                 -20.4 ps (1,035 endpoints)      -22.2 ps (615 endpoints)
Hold, shift, TT and FF          not in the record               -27.5 and -27.4 ps (416, 355)
Register clock pins over 60 ps  27, worst 106.9 ps              none, worst 31.7 ps
Pins over 0.32 ns at SS         2, at 0.3304 ns                 none
Static drop, VDD                2.35% (16.4 mV)                 1.55% (10.9 mV)
Static drop, VSS                1.93% (13.5 mV)                 1.94% (13.6 mV)
Power on the workload           66.2 mW                         67.1 mW
Hold buffers                    16,477                          5,636
Cells placed                    111,307                         102,654
Utilization, routed             62.5%                           61.4% (sign-off's figure)
Core clock window, SS           78.5 ps                         98.5 ps
Lane 2 mean, SS                 365.2 ps                        342.3 ps
Gray bus, longest and skew      235.3 and 181.2 ps              327.4 and 213.4 ps
==============================  ==============================  ==============================

The static drop maps of VDD before and after are in
``doc/pictures/drop_run10_vdd.png`` and ``drop_run11_vdd.png``: the white
band of run 10 above the inner macro pairs is gone.

The shift hold misses sit on the lane 0 and lane 3 data inputs (381 and 217
endpoints at SS), scan_in[5], and at FF on eight internal endpoints, the
worst lane 2's read_word[27] at -8.8 ps. The shift session after global
routing started from -6.7 ps on its own timer, so its 15 ps input margin did
not cover the drift to sign-off's extracted view. The func miss is one path,
correlator/side_identity[40] to correlator/side_held[92], at -4.0 ps.

What the run showed
===================

Reordering the chains by clock leaf is the cause-level fix for hold buffers:
the scan hops between leaves fell from 12,470 buffers to 1,653, and all
within-leaf hop buffers went. The leaf split with dummy loads closed the
clock slew, and the 60 um wire limit closed the data slew. The grid change
closed the drop.

Two new misses came with the changes. The core clock's window at the slow
corner grew from 78.5 to 98.5 ps (latest sink 408.6 ps), with 264 split
buffers where run 10 had 56. The Gray-bus delays grew by up to 92 ps and
stay inside their bounds.

The hold ECO is written and reads sign-off's own slacks, which the flow's
timer cannot reproduce with both corners in one session, but its detailed
routing does not finish on this block: DRT-1231 on pins beside new buffers,
twice. It stays off until its route is mended; nothing in the signed-off
block comes from it.
