==============================================================
Run 16: the block rebuilt from an empty build folder (6d75e9a)
==============================================================

The machine that held runs 13 to 15, with their build folders, was replaced
during run 15b. Run 16 rebuilt the block on the replacement machine from the
committed files alone: a clean clone of commit 6d75e9a, with an empty build
folder and the locked limits beside it, ran
``make signoff SIGNOFF_ARGS=--record`` on 8 threads from 08:12 on
2026-12-26. The function checks of run 15b (4 threads, 08:13 to 08:33) and
a CI-style dry run (8 threads, about 09:10 to 09:33) shared the machine
during its first stages.

1. Flow
=======

The flow ended at 13:18, 5 hours 6 minutes after the start, against
4 hours 21 minutes in run 13, most of the difference in the two detailed
routes. The stage times are given in the following table, from the time
stamps of the flow's results and its logs.

=================================  ==========  ===============================================
Stage                              Time        Note
=================================  ==========  ===============================================
synthesis                          2 min       started 08:12, synthesized database 08:14
floorplan and placement            7 min
clock tree, shift repair           20 min
global route, shift repair         45 min
detailed route, fill               91 min      peak 41.4 GB (the flow's log)
clock ECO, report, slacks          8 min
hold ECO                           108 min     detailed routing again from the guides
report, slacks, swaps, report,     26 min
GDS
=================================  ==========  ===============================================

The sign-off slacks inside the ECO stage (``signoff run --only slack``)
equal run 13's to 0.1 ps: after the clock ECO, setup +8.9 ps and worst hold
-27.9 ps (shift, TT); after the hold ECO, setup +7.8 ps and worst hold
+0.7 ps (shift, FF), with hold at +2.5 ps at FF in the func mode.

On the final database ``make hold-buffers`` counts 5,751 hold buffers, as
in run 13 (functional paths 3,110, scan hops between clock leaves 1,424,
SRAM pins with functional paths 482, SRAM pins 282, functional paths with
scan hops 234, input ports 219). The routed picture drawn from this run's
GDS by ``scripts/gds_picture.py`` equals ``doc/pictures/routed.png``, which
run 13's GDS drew, byte for byte. Run 13's database checksums were not kept
in the repository, so the databases themselves were not compared; their
MD5 sums are given here for the next rebuild.

=================  ================================
Database           MD5
=================  ================================
5_route.odb        d29a12e3d6756d7c27d3520ccc377231
6_1_1_clock.odb    1f4fbd52dc2282dc671ce851c3b19ff6
6_2_eco.odb        d35d8fa02be1a76f155d4a3b420a6243
6_final.odb        f7d73b3e4ed0ddef2062f8f580c107f9
6_final.v          b76eff08d4d86dcbec038773409fb3b5
6_final.def        0f8bcd308bf59b216371a13caa18f5bd
=================  ================================

2. Sign-off
===========

``signoff run signoff/ashtabula.toml -j 8 --record`` started at 13:12 on
the rebuilt block. It had not ended when the session had to land, and it
was stopped at about 14:00 with no verdict, so run 16 signs off nothing
and ``runs/signoff.csv`` was not written again. By 13:58 these checks had
passed: lock (compared), placement, size, structure, grid, design, lvs,
equiv, bench, coverage, electrical, parasitics, slack (42 of 42 items),
corners, crossings, rtl, power, clocks, exceptions, constrained, sdc, ir,
macros and routing; rebuilt, frozen and antenna had nothing to judge.
Gatesim, mutants, faults, drc, goals, levels and record were still running
or not started, and none of the project's own checks ran.

What the run showed
===================

``make`` rebuilds the release block from the committed files on another
machine, as far as the figures compared here go: every slack of the ECO stage, the hold buffer count and the routed
picture come out as in run 13, on 8 threads. The flow to the GDS takes
about 4.5 to 5 hours there, so a rebuild with sign-off does not fit in a
working session beside other work without planning.
