==============
Ashtabula runs
==============

1. Run table
============

Every run that decided something is listed in the following table, failed
ones too. Timing is at the slow corner (SS, 0.63 V, 100 C) in the func mode,
with 5% derates, the 27 ps core uncertainty and placement parasitics; hold is
read at the fast corner. Each run was made by ``make place-check`` on the
commit named, unless the record says otherwise.

===  =======  =================  ========  =========  =========  ========  ===  =======  ===============
Run  Commit   Stage reached      WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC  Cells    Cell area (um2)
===  =======  =================  ========  =========  =========  ========  ===  =======  ===============
1    06a2ef2  synthesis          n/a       n/a        n/a        n/a       n/a  127,303  17,231
2    33cab83  global placement   -469.3    -53,380.7  +13.2      0         n/a  93,943   13,097
3    bc24bd5  global placement   -62.6     -810.1     +7.5       n/a       n/a  89,977   13,237
4    cdb2fef  global placement   -295.0    -4,457.5   +9.9       n/a       n/a  89,977   13,237
5    4f1ccd1  global placement   -6.6      -12.7      +9.8       n/a       n/a  89,977   13,237
6    4f1ccd1  clock tree         -0.3      n/a        -68.9      n/a       n/a  89,977   13,237
7    61f6652  global placement   -7.8      -14.4      +9.8       n/a       n/a  89,977   13,237
8    9fc7854  sign-off           -1.5      -1.6       -16.1      0         0    89,977   13,237
9    8086f5e  sign-off           +12.7     0.0        -4.1       0         0    89,355   13,249
10   0b912ce  sign-off           +8.5      0.0        -11.2      0         0    89,355   13,249
11   2cbeb50  sign-off           +8.9      0.0        -4.0       0         0    89,355   13,249
12   4c5f02a  sign-off           +7.8      0.0        +2.5       0         0    89,355   13,249
13   6279021  release            +7.8      0.0        +2.5       0         0    89,355   13,249
14   d884eac  sign-off (bench)   +7.8      0.0        +2.5       0         0    89,355   13,249
15   6d75e9a  sign-off (faults)  +7.8      0.0        +2.5       0         0    89,355   13,249
16   6d75e9a  rebuild (ECO)      +7.8      n/a        +2.5       0         0    89,355   13,249
17   a912d09  global route       -1.0      -1.0       -4.3       0         n/a  90,891   13,425
18   6de7182  ECO (stopped)      -27.3     -123.6     -8.6       0         0    90,891   13,425
19   165462a  ECO (stopped)      +3.7      0.0        +3.8       0         0    90,891   13,425
22   c6c0f51  final (clock ECO)  -39.9     -2,376.6   -6.1       0         0    91,259   13,448
23   999a883  route gate         +0.2      0.0        +8.5       0         n/a  91,259   13,448
24   076fda3  sign-off (ir)      +9.0      0.0        +2.0       0         0    91,259   13,448
25   c8d0669  sign-off           +8.5      0.0        +2.2       0         0    91,259   13,448
26   d10a6ba  detailed routing   +0.2      0.0        +8.5       0         0    91,259   13,448
27   da376a4  route gate         +0.2      0.0        +8.5       0         n/a  91,259   13,448
28   836d72b  release            +8.5      0.0        +2.2       0         0    91,259   13,448
===  =======  =================  ========  =========  =========  ========  ===  =======  ===============

Cells and cell area are those of the synthesized netlist, before the scan
swap and the taps. Timing of runs 8 to 15 is the sign-off command's on extracted
parasitics in the func mode, hold at the fast corner; their shift-mode hold is
in their records. Run 12 is the ECO stage on run 11's routed block. Run 13 is the release run
from a clean checkout, whose databases equal run 12's. Run 14 changes the bench
and the own checks only, and signs off run 13's block again. Run 15 adds the
project faults and the bench's 77-cycle check; its figures are those of
run 15a at b47b772 on run 13's block, and run 15b at 6d75e9a ran the
function checks and the faults only. Run 16 rebuilt the block from an
empty build folder on a replaced machine; its timing is the ECO stage's
slack run, and its sign-off run was stopped before a verdict. Run 17 is the
first run of release 1.1's changes, stopped at the global route (its global
route stage stopped twice, see its record); its timing is the tree stage's
repair on the placement estimate, worst of SS, TT and FF, and its cells
include the 1,536 spare cells (176.4 um2 as synthesized). Run 18 is a
development run of release 1.1's flow, started by hand from run 17b's
placed block (tree stage of 0d0720b, route and final stages of 6de7182);
its timing is sign-off's slack run on the routed block after the clock
window ECO, and its final stage stopped at the shift swap step. Run 19 is
a development run by hand from the same placed block (tree stage of 0da7302
with the clock window session of 9f3705d, route and final stages of
165462a); its timing is sign-off's slack run after the clock window ECO,
whose 74 ps target stopped the final stage at 75.9 ps. Run 22 lays out
the mended RTL of c6c0f51 in a clean-checkout ``make signoff`` (record in
its file); it routed with no DRC and stopped at the final stage's clock
window ECO (core window 106.5 ps against its 78 ps target). Its timing is
read by hand on the routed block before the ECO with the flow's extraction
(worst of SS and FF; the worst setup is on scan-enable paths), not by the
sign-off command, which did not run. Run 23 runs the route stage of
d90b606 and 999a883 on run 22's tree in the same clone (record in its
file); its row gives the repair session's setup and the route gate's hold
at FF, both on the global route's wires; it ended without a verdict when
the machine was replaced during detailed routing. Run 24 repeats run 23b
from an empty build folder at 835b8d2, with the same figures to the route
gate; its final stage from the func hold swap on was run by hand with
076fda3's steps, and its row gives sign-off's slack and DRC on that block,
which failed the ir check (VSS 2.016%). Run 25 is the final stage of
c8d0669 (M7 supply straps after routing) inside ``make`` on run 24's
routed block in the same clone, and its sign-off (SIGNOFF PASS, VSS drop
1.79%). Run 26 builds d10a6ba from an empty build folder inside ``make``;
its row is the route gate's (run 24's figures again) and detailed
routing's DRC; it stopped in the final stage when its session ended, and
the replaced machine kept nothing after that. Run 27 builds the
same flow inputs from an empty build folder inside ``make``, in a clone
of 1b66a2a fast-forwarded to da376a4 during its route repairs (da376a4
splits the route recipe into two targets, with the same commands and no
changed stage input); its row is the route gate's, equal to run 26's;
its detailed routing, too slow to end before its session stopped, was
stopped by hand after two iterations. Run 28 builds the same flow
inputs at 836d72b from an empty build folder inside ``make``, to the GDS,
``make signoff`` with its record step and ``signoff run --release``; its
row is sign-off's slack and DRC (SIGNOFF PASS, run 25's figures), and its
block is release 1.1. Overflow is the global router's, where it was run on the
placed database; DRC is counted only after detailed routing.

2. Records
==========

Each run that decided something has a record of its own, listed in the
following table.

===  ======================================
Run  Record
===  ======================================
1    run01_first_synthesis.rst
2    run02_first_placement.rst
3    run03_registered_copies.rst
4    run04_carry_stages.rst
5    run05_gated_words.rst
6    run06_clock_tree_trial.rst
7    run05_gated_words.rst
8    run08_clock_tree.rst
9    run09_clean_checkout.rst
10   run10_scan_order_and_shift_hold.rst
11   run11_leaf_order.rst
12   run12_eco_stage.rst
13   run13_release.rst
14   run14_bench_tests.rst
15   run15_project_faults.rst
16   run16_rebuild.rst
17   run17_release11_at_global_route.rst
18   run18_route_stage_clock_and_hold.rst
19   run19_clock_window_and_drift.rst
20   run20_mean_supply_and_route_stage.rst
21   run21_release11_clean_checkout.rst
22   run22_mended_rtl.rst
23   run23_route_window.rst
24   run24_rebuild_mended_rtl.rst
25   run25_m7_supply_straps.rst
26   run26_clean_build_signoff.rst
27   run27_clean_build_signoff.rst
28   run28_clean_build_signoff.rst
===  ======================================
