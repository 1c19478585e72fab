=====================================================
Run 13: release run from a clean checkout of 6279021
=====================================================

Run 13 is the release run of version 1.0. A clean clone of commit 6279021,
with an empty build folder, ran ``make signoff`` on 8 threads: the flow from
synthesis to the GDS with its ECO stage, then ``signoff run`` and the
project's own checks. It is the first run in which the whole ECO stage ran
inside ``make`` (in run 12 part of it ran by hand).

1. Flow
=======

``make signoff "SIGNOFF_ARGS=--record --release"`` started at 19:00 and
built every stage. The stage times are given in the following table, from
the flow's logs.

=================================  ==========  ===============================================
Stage                              Time        Note
=================================  ==========  ===============================================
synthesis                          3 min
floorplan and placement            7 min
clock tree, shift repair           16 min
global route, shift repair         41 min
detailed route, fill               85 min      peak 40.0 GB; 29,787 violations after the
                                               first pass, 0 after the seventh
clock ECO, report, slacks          14 min      the same 20 tree cells swapped as in run 12
hold ECO                           82 min      115 delay buffers (27 endpoints, 66 input
                                               ports); every wire routed again from the
                                               guides in 77 minutes, peak 40.1 GB; 29,589
                                               violations after the first pass, 0 after
                                               the eighth
report, slacks, swaps, report,     13 min      the same three lane 2 buffer words swapped
GDS                                            from LVT to RVT
=================================  ==========  ===============================================

The flow ended at 23:21, 4 hours 21 minutes after the start. Sign-off's
slacks inside the ECO stage (``signoff run --only slack``) read, after the
clock ECO, setup +8.9 ps and worst hold -27.9 ps (shift, TT), and after the
hold ECO, setup +7.8 ps and worst hold +0.7 ps (shift, FF): the figures of
run 12 to 0.1 ps.

Every database of the run equals run 12's byte for byte (MD5 sums of
``5_route.odb``, ``6_1_1_clock.odb``, ``6_2_eco.odb``, ``6_final.odb``,
``6_final.v`` and ``6_final.def`` compared with those of the run 12 build);
only the GDS differs, in the time stamps that the stream writer puts in its
header. The flow therefore repeats exactly on 8 threads from a clean
checkout through the ECO stage, and the block of run 12 is the block of the
release commit.

2. Sign-off
===========

The sign-off step of that ``make signoff`` stopped at once: the command
refuses ``--record`` and ``--release`` together::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

and the own checks that read sign-off's export then failed for want of it
(Gray-bus table, restart table, clock report, clock-pin slew, hand-off
views), while four-state, scan shift and utilization passed. On the same
checkout, with the flow's results untouched,
``make signoff SIGNOFF_AFTER= SIGNOFF_ARGS=--record`` then ran sign-off and
every own check; ``signoff run signoff/ashtabula.toml --release`` followed in
a run of its own (``--out build/signoff/release``).

The sign-off run took 38 minutes and gave::

   SIGNOFF PASS ashtabula: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable because the clone had no copy of the locked limits
beside it. The record check wrote its 16 figures to ``runs/signoff.csv``,
and the file came out unchanged: all 110 figures of ``report.json`` equal
run 12's, the bench's run time aside. The own checks then all passed, as
``build/signoff/summary.txt`` gives them::

   signoff        PASS     exit 0
   four_state     PASS     FOUR-STATE PASS
   scan_shift     PASS     SCAN-SHIFT PASS
   gray_table     PASS     GRAY-TABLE PASS
   restart_table  PASS     RESTART-TABLE PASS
   clock_report   PASS     CLOCK-REPORT PASS
   clock_slew     PASS     CLOCK-SLEW PASS (func);CLOCK-SLEW PASS (shift)
   utilization    PASS     UTILIZATION PASS
   handoff        PASS     HANDOFF PASS

``make signoff`` ended at 00:31 with exit 0, 56 minutes after it started.
The Gray-bus table, the clock report, the clock-pin slew, the pin map and
the hand-off port timing came out equal to run 12's, line for line, and
``make hold-buffers`` counts the same 5,751 hold buffers. The routed
picture drawn from this run's GDS equals the committed one byte for byte.

``signoff run signoff/ashtabula.toml --release -j 8 --out
build/signoff/release`` then ran on the same build, with the locked limits
beside the clone, so that lock was compared (PASS, 2 of 2 items). It gave::

   SIGNOFF PASS ashtabula: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 40 minutes. Record compared the run's figures with ``runs/signoff.csv``
(18 of 18 items). The mutants check passed with the same draw as the
sign-off run and listed six survivors (21, 27 and 29 of all; 97, 108 and
109 of control), which the README lists as open weaknesses of the bench.
Release 1.0 is declared on commit 6279021, tagged ``v1.0``.

The figures of the closure's starting point (run 10) against the release
run are given in the following table.

==================================  ==========================================  ===================================
Figure                              Run 10                                      Run 13
==================================  ==========================================  ===================================
Verdict                             SIGNOFF FAIL, 24 checks passing             SIGNOFF PASS, 27 passing (29 with
                                                                                lock and record in the release
                                                                                run)
Setup, func, SS                     +8.5 ps                                     +7.8 ps
Hold, func, FF                      -11.2 ps (7 endpoints)                      +2.5 ps
Hold, shift                         -20.4 ps at SS (1,035 endpoints)            +9.7 ps at SS, +6.7 at TT, +2.5 at FF
Clock slew at TT                    106.9 ps worst, 27 pins over 60 ps          29.3 ps worst, none over
Static drop                         VDD 2.35% (16.4 mV), VSS 1.93%              VDD 1.56% (10.9 mV), VSS 1.94%
                                                                                (13.6 mV)
Data slew at SS                     0.3304 ns on 2 pins                         0.2823 ns worst, none over 0.32
lane2_clk mean at SS                365.2 ps                                    342.3 ps
Core clock window at SS             78.5 ps (98.5 ps in run 11)                 72.3 ps
Hold buffers                        16,477                                      5,751
Die area                            48,169 um2                                  48,169 um2 (goal at most 48,170)
==================================  ==========================================  ===================================

What the run showed
===================

The flow and its ECO stage repeat exactly from a clean checkout, so the
signed-off block is rebuilt by ``make`` from the committed files alone. A
clean run to the GDS takes about 4 hours 20 minutes on 8 threads, and
sign-off with the own checks about an hour more. ``--record`` and
``--release`` are separate runs of the command.
