===================================================================
Run 25: run 24's routed block, final stage of c8d0669 (M7 straps)
===================================================================

Run 25 is the final stage and sign-off of c8d0669 on run 24's routed block,
in the same clone (``/var/cache`` on the build machine), on 2026-12-29. Its
RTL and every stage up to detailed routing are run 24's (835b8d2; record
in ``run24_rebuild_mended_rtl.rst``). The clone was fast-forwarded to
c8d0669 and ``make final THREADS=8`` redid the final stage from the routed
database, since its stamp holds the new step's script; then ``make signoff
SIGNOFF_AFTER= SIGNOFF_ARGS=--record THREADS=14`` judged the block.

1. Why the final stage changed
==============================

Run 24's sign-off failed the ir check alone: VSS dropped 2.016% against the
2% limit (14.1 mV), at the level-5 core clock buffer
``clkbuf_5_9__f_core_clk_regs`` at (193.8, 91.3) um, with VDD at 1.63%.
The point was the only one over 13.1 mV; the drop around it was 11 to 13
mV over the middle of the core, between x = 140 and 260 um.

Sign-off's drop script for that block (its generated Tcl, run by hand with
the per-layer resistances scaled, results not part of any check) gave the
share of each part of the grid in the worst VSS drop:

==========================================  ==============
Resistances scaled by 0.01                  Worst VSS drop
==========================================  ==============
none (run 24)                               2.02%
M8, M9 and V8 (the mesh)                    0.59%
M5, M6, M7 and V5 to V7                     0.86%
M1, M2 and V1 (the rails)                   1.41%
V1 to V4 (the rail stacks)                  1.64%
==========================================  ==============

and, with one part halved (quartered for M7):

==========================================  ==============
Resistances scaled                          Worst VSS drop
==========================================  ==============
M7, V6, V7 by 0.5                           1.92%
M7, V6, V7 by 0.25                          1.82%
M6, V5 by 0.5                               1.93%
M5, V2 to V4 by 0.5                         1.92%
==========================================  ==============

The M8 and M9 mesh is already at the deck's widest strap (2.0 um) and
least spacing for it (1.0 um). M5 and M6 carry many signals, and extra
rail stacks beside the clock buffers need room on M3 and M4 at the rail:
a trial script found none within 1.6 um of the worst buffer (M3 and M4
there are full) and room at only 422 of 3,870 buffer rails, so it was
dropped. M7 holds 2,864 signal shapes in the whole block, so c8d0669 adds
M7 straps after routing (``flow/eco/eco_supply_m7.py``): 0.544 um wide,
3.6 and 7.2 um beside each strap of the floorplan's grid, cut 0.15 um
short of any signal shape that uses the column (0.10 um clearance
across), and each piece kept only if it joins an M6 and an M8 strap of its
net, with the grid's own via arrays. The step runs first in the final
stage, followed by a final report, so the clock ECO and the swap steps time
the block with the straps.

2. Final stage
==============

=================================  ==========  ===============================================
Step                               Ended       Note
=================================  ==========  ===============================================
fill and final report              03:49:16    from run 24's ``5_route.odb``
M7 straps                          03:49:58    197 pieces (VDD 98, VSS 99), 15,806 um,
                                               5,603 via arrays; of 157 new columns, 118
                                               in one piece, 38 in two or three, 1 whose
                                               only piece joined no strap
final report                       03:56:16
clock ECO                          03:58:15    core window 77.0 ps (run 24: 77.5), no swap;
                                               core mean 348.0 ps (346.7); one lane 1
                                               root cell one step slower, as in run 24
final report, slack run            04:08:48    setup -30.3 ps at SS (7 endpoints, the
                                               divider path of run 24), hold -2.7 ps at FF
                                               (6 endpoints, both modes)
shift hold swap                    04:12:06    11 cells, 2 endpoints left under 2 ps
func hold swap                     04:15:28    2 cells, 0 left under 2 ps
final report, slack run            04:25:38    hold passes, setup -30.3 ps at SS
setup swap                         04:26:01    the 4 cells of run 24 (RVT to SLVT), 0
                                               endpoints left under 0 ps
final report and GDS               04:35
=================================  ==========  ===============================================

The final stage took 52 minutes from the routed database. Every swap is the
one that run 24's steps chose by hand.

3. Sign-off
===========

``make signoff SIGNOFF_AFTER= SIGNOFF_ARGS=--record THREADS=14`` at c8d0669 started at 04:39 and gave, at about 05:25::

    SIGNOFF PASS ashtabula: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures (the command's own, on its extraction):

==============================  ==============================================
Check                           Figure
==============================  ==============================================
slack, setup func               +8.5 ps SS, +146.8 ps TT, +215.0 ps FF
slack, hold                     +17.5 ps SS, +9.0 ps TT, +2.2 ps FF, both modes
slack, setup shift              +4,469.2 ps on register paths; the report's
                                worst line, +844.9 ps, is the recovery check
                                of ``lane1_rst_n`` under its max delay
ir                              VDD 1.4587% (10.2 mV at ``clkload14``),
                                VSS 1.7917% (12.5 mV at ``clkbuf_5_9``)
power                           68.82 mW
electrical                      worst data slew 0.2374 ns
clocks                          worst clock slew 37.1 ps at TT
routing, drc, lvs               0 violations; drc passes its 258 rules
faults                          6 of 6
mutants                         93.3% of all (28 of 30), 90% of control
coverage                        100% of lines and branches
gatesim                         24 of 24
size                            91,259 synthesized cells
==============================  ==============================================

The new via arrays add about 100,290 markers of the class V7.M8.AUX.2 and
3,951 of V6.M7.AUX.2 (151,794 and 5,951 in all), the classes that the
floorplan's grid vias already raise and that the drc check allows; it
passes. The record step rewrote ``runs/signoff.csv`` in the clone.

Own checks (d10a6ba's spare-cell check for the last line):

=================  =======  ================================================
Check              Result   Figures
=================  =======  ================================================
four_state         PASS
long_window        PASS
scan_shift         PASS     8 chains of 2,244 to 2,248 flops
gray_table         PASS     longest bit 256.1 ps, largest skew 116.2 ps
restart_table      PASS     77 cycles, lane latency at most 51.011 ns
clock_report       PASS     core mean 348.0 ps SS, window 77.0 ps SS and
                            66.2 ps FF; lanes 343.2, 342.0, 347.0, 347.2 ps;
                            port registers core 22.7 ps, lanes 3.9 to
                            15.1 ps SS
clock_slew         PASS     worst 76.4 ps SS, 67.2 ps FF (limit 80 ps)
utilization        PASS     54.6% at the start, 62.3% routed; SLVT 22.5%
                            (23,943 of 106,612 cells)
spares             FAIL     at c8d0669: a cluster's 35 flops on a leaf net
                            that also carries a dummy load of the tree
                            builder (``clkload310``) counted as a branch;
                            d10a6ba mends the check, which then passes on
                            this block
handoff            not      still running when the machine was replaced
worst_paths        ended
=================  =======  ================================================

``make hold-buffers`` on this block: 7,077 hold buffers (functional 4,136,
scan hop between leaves 1,476, input port 545, SRAM and functional 455,
functional and scan hop 265, SRAM pin 197, within a leaf 3), none after
detailed routing.

``signoff run --release`` was started in a run of its own at 05:28 and had
given no verdict when the machine was replaced; the clone and its build
folder are gone. Run 26 builds the same commit's block again from an empty
build folder inside ``make``.
