====================================================================
Run 28: the mended RTL's block from an empty build folder at 836d72b
====================================================================

Run 28 builds the block of the mended RTL with main's flow, the final
stage's M7 supply straps included, in a clean clone of 836d72b with an
empty build folder, on 2027-01-01. The flow's inputs are those of c8d0669
(run 25's), and the route stage's recipes those of da376a4. The clone
ran::

    make final THREADS=8

from 06:35:36 at the flow's pinned thread count (``NUM_CORES = 8`` in
``flow/config.mk``). Then, in the same clone::

    make signoff SIGNOFF_AFTER= SIGNOFF_ARGS=--record THREADS=14
    signoff run signoff/ashtabula.toml --release -j 8 --out build/signoff/release

The machine has 15 cores (AMD EPYC) and 47 GiB. Times are those of the
stage logs.

1. Synthesis to the route gate
==============================

Every stage up to the route gate gave run 26's and run 27's figures again.
The stages took 0.8 times as long as run 26's. A CI-style run of 69a0aa1
(``.ci/run`` in a clean clone with an empty HOME) ran beside them from
06:36 and passed.

=================================  ==========  ===============================================
Stage                              Ended       Note
=================================  ==========  ===============================================
start                              06:35:36
synthesis                          06:39:10    3 min 34 s to ``1_synth.odb``
floorplan and placement            06:45:58    6 min 48 s
tree (do-cts)                      07:12:05    26 min 6 s, peak 2.9 GB (run 27: 47 min 33 s)
tree clock window session          07:13:34    12 swaps (run 27: 12)
tree shift session                 07:15:26    690 hold buffers (run 27: 690)
global route step                  07:42:13    26 min 46 s, peak 4.5 GB (run 27: 57 min 23 s)
route clock window session         07:45:43    205 swaps (run 27: 205)
route repair session               08:31:15    ``repair_design`` 2,464 buffers in 1,633
                                               nets; 1,317 hold buffers; 21 leftover
                                               buffers; second transition repair 59
                                               buffers in 30 nets; 88 hold buffers
                                               (run 27: the same)
route shift session                08:34:35    240 hold buffers (run 27: 240)
route gate                         08:38:11    pass, every line equal to run 27's
=================================  ==========  ===============================================

The route gate read (its transition line shortened)::

   HOLD-SLACKS func SS: 27912 endpoints under 100 ps, worst 18.6 ps
   HOLD-SLACKS func TT: 31285 endpoints under 100 ps, worst 14.1 ps
   HOLD-SLACKS func FF: 33545 endpoints under 100 ps, worst 8.5 ps
   HOLD-SLACKS shift SS: 28931 endpoints under 100 ps, worst 18.6 ps
   HOLD-SLACKS shift TT: 33365 endpoints under 100 ps, worst 14.1 ps
   HOLD-SLACKS shift FF: 35726 endpoints under 100 ps, worst 8.5 ps
   ROUTE-GATE window core_clk: 15695 sinks, 352.2 to 420.7 ps, window 68.4 ps, limit 78.0 ps, pass
   ROUTE-GATE window lane0_clk: 561 sinks, 347.4 to 372.3 ps, window 24.8 ps, limit 78.0 ps, pass
   ROUTE-GATE window lane1_clk: 561 sinks, 362.1 to 369.8 ps, window 7.7 ps, limit 78.0 ps, pass
   ROUTE-GATE window lane2_clk: 560 sinks, 349.9 to 382.9 ps, window 33.0 ps, limit 78.0 ps, pass
   ROUTE-GATE window lane3_clk: 560 sinks, 363.6 to 370.8 ps, window 7.2 ps, limit 78.0 ps, pass
   ROUTE-GATE transition: 0 pins over the limit at SS, worst 223.1 ps (limit 320.0 ps), pass

2. Detailed routing
===================

Detailed routing ran on 8 threads from 08:38 to 10:59, 2 h 20 min 51 s
at a peak of 42.6 GB (run 26: 2 h 51 min 9 s, 43.8 GB). It left run 26's
counts of violations after each iteration (42,861 after the first, 7,072
after the second) and ended with 0 violations and 677,316 um of wire,
run 26's figures. Fill ended at 10:59:21.

3. Final stage
==============

The final stage ran inside the same ``make`` from the routed database, with
c8d0669's steps, and gave run 25's figures at every step.

=================================  ==========  ===============================================
Step                               Ended       Note
=================================  ==========  ===============================================
fill and final report              11:05:35
M7 straps                          11:06:26    197 pieces (VDD 98, VSS 99), 15,806 um,
                                               5,603 via arrays (run 25: the same)
clock ECO                          11:13:53    core window 77.0 ps, no swap; core mean
                                               348.0 ps; one lane 1 root cell one step
                                               slower, lane 1 mean 334.7 to 342.0 ps
final report, slack run            11:19:38
shift hold swap                    11:25:17    11 cells, 2 endpoints left under 2 ps
func hold swap                     11:28:14    2 cells, 0 left under 2 ps
final report, slack run            11:34:10
setup swap                         11:40:04    4 cells (RVT to SLVT), 0 endpoints left
                                               under 0 ps; worst hold on the flow's
                                               extraction +2.2 ps
final report and GDS               11:45:18
=================================  ==========  ===============================================

The final stage took 46 minutes, and ``make final`` 5 h 9 min 42 s from
the empty build folder. The routed block is drawn in
``doc/pictures/routed.png`` (``scripts/gds_picture.py`` on
``6_final.gds``, as ``make routed-picture`` runs it).

4. Sign-off
===========

``make signoff SIGNOFF_AFTER= SIGNOFF_ARGS=--record THREADS=14`` started
at 11:45:20 in the same clone, with the clone clean at 836d72b, and its
``signoff run`` gave at 12:19:58::

    SIGNOFF PASS ashtabula: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures (the command's own, on its extraction) are run 25's:

==============================  ==============================================
Check                           Figure
==============================  ==============================================
slack, setup func               +8.5 ps SS, +146.8 ps TT, +215.0 ps FF
slack, hold                     +17.5 ps SS, +9.0 ps TT, +2.2 ps FF, both modes
slack, setup shift              +844.9 ps at SS, the recovery check of
                                ``lane1_rst_n`` under its max delay
ir                              VDD 1.4587% (10.2 mV at ``clkload14``),
                                VSS 1.7917% (12.5 mV at
                                ``clkbuf_5_9__f_core_clk_regs``), at most 2%
power                           68.82 mW on the workload
electrical                      worst data slew 0.2374 ns at SS (at most
                                0.32 ns), no pin over
clocks                          worst clock slew 37.1 ps at TT
routing, drc, lvs               0 router violations, drc passes its 258
                                rules, lvs passes
faults                          7 of 7
mutants                         93.3% of all (28 of 30), 90% of control
coverage                        100% of lines and branches
gatesim                         24 of 24
size                            91,259 synthesized cells, 106,612 placed
wire                            677,316 um, 1,119,386 vias
==============================  ==============================================

The command's notes say what its checks left out, as in run 25. The drc
deck ran on 106 of the die's 528 windows (its ``--seed`` draws others), and
19 rules that stock blocks also break hold 197,058 markers that are not
judged. ASAP7 has no LVS deck, so lvs traced metal and vias to the cells'
pins and extracted no device. equiv and rtl compared only with scan_en at
0, and rtl rests 19 of 55,070 compare points on 20,000 random cycles. One
set of RC rules serves the slow and the fast corner. Every figure on a
path to or from an SRAM macro, and the power and drop, are estimates on
the macros' typical view. The mutants check kept its four survivors
(register_file.sv line 217, repetition_buffer.sv line 68,
doppler_precomp.sv line 486, lane_align.sv line 145), and the bench's
runs took 53 s against the command's advice of 40 s.

The record step rewrote ``runs/signoff.csv`` in the clone (16 figures),
and that file is committed as the sign-off record. The static drop is
under 2% on both rails, so the grid needed no mend.

``make signoff`` then ran the eleven own checks, which all passed, and
ended at 12:41 with exit 0. Its summary names the clone's commit as
``836d72b with local changes``: the one change is the record step's own
rewrite of ``runs/signoff.csv``. The figures are run 25's, and the two
checks that did not end in run 25 passed:

=================  =======  ================================================
Check              Result   Figures
=================  =======  ================================================
four_state         PASS
long_window        PASS
scan_shift         PASS     8 chains of 2,244 to 2,248 flops, every bit
                            shifted through on the routed netlist
gray_table         PASS     longest bit 256.1 ps, largest skew 116.2 ps
restart_table      PASS     77 cycles at every restart, lane latency at
                            most 51.011 ns, on RTL and the final netlist
clock_report       PASS     core mean 348.0 ps at SS, window 77.0 ps at SS
                            and 66.2 ps at FF; lanes 343.2, 342.0, 347.0,
                            347.2 ps; port registers core 22.7 ps, lanes
                            3.9 to 15.1 ps at SS
clock_slew         PASS     worst 76.4 ps at SS, 67.2 ps at FF (limit 80 ps)
utilization        PASS     54.6% at the start, 62.3% routed; SLVT 22.5%
                            (23,943 of 106,612 cells)
spares             PASS     every placed cell within 30 um of a cluster
                            centre (largest 24.14 um)
handoff            PASS     every view written and read back
worst_paths        PASS     setup func SS +8.5 ps, hold func FF +2.2 ps
=================  =======  ================================================

By the requirements' measure, one ``make signoff`` from a clean checkout
giving SIGNOFF PASS with every own check passing, the mended RTL's block is
signed off: the block of ``make final`` above and this ``make signoff``,
in one clone whose stage inputs did not change between them.

The hand-off views in the clone's ``build/handoff``, with the first 16
digits of their SHA-256:

========================  ================  ======================================
View                      SHA-256 (16)      Note
========================  ================  ======================================
ashtabula.gds             95a190f84630f1cd  equal to the flow's ``6_final.gds``
ashtabula.lef             44256bb148433e7a
ashtabula.v               2ca7d1a5a9887c6f
ashtabula_SS.spef         99bfb3b9ed67d62b  the same file as FF: the kit's
ashtabula_FF.spef         99bfb3b9ed67d62b  extraction rules hold one model
ashtabula_func.sdc        cfe6843a9a83d586
ashtabula_shift.sdc       c6270726313c23ba
ashtabula_func_SS.lib     1b4ad707bffc098a
ashtabula_func_FF.lib     e8fb9728ccc086f3
ashtabula_shift_SS.lib    7a03e4f8b6c170bb
ashtabula_shift_FF.lib    e08521bc231a5c96
port_timing.txt           20129db70bae3f82
========================  ================  ======================================

5. Release
==========

``signoff run signoff/ashtabula.toml --release -j 8 --out
build/signoff/release`` ran in a run of its own from 12:20:21, beside the
own checks, on the same build, with the locked limits beside the clone
(lock, 2 of 2 items) and the record that the record step had written
(record, 18 of 18 items). It gave at 13:06:58::

    SIGNOFF PASS ashtabula: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.1 is declared on this block. The commits after 836d72b that
carry its records (this record, ``runs/signoff.csv``, the README and the
integration notes) change no stage input, so a clean checkout of any of
them builds the same block.
