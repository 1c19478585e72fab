=====================================================================
Run 21: release 1.1 from a clean checkout (ended without a verdict)
=====================================================================

Run 21 is the release run of 1.1: ``make signoff SIGNOFF_ARGS=--record``
in a clean clone of main with an empty build folder and the locked limits
beside the clone, on 8 threads, in the project's usual environment. It was
started four times in session 21; the first three were stopped by hand for
causes found meanwhile, and the fourth is the release candidate.

======  ========  ======================  =================================================
Try     Commit    Started, stopped        Why stopped
======  ========  ======================  =================================================
1       91d5bd7   15:32, 15:35 (synth)    sign-off's grid and ir checks on run 19's block
                                          found the spare cells' supply pins on no net
                                          (run 20, section 3); fixed in 4d828e6
2       d72230d   15:37, 17:20 (tree)     the tree-stage window session had spent 45
                                          minutes in its second round; sped up in
                                          b678bdc (run 20, section 4)
3       b678bdc   17:21, 18:42 (route)    its tree left about 4,450 core sinks 45 ps
                                          late behind the tree builder's delay buffers
                                          (window 109.5 ps on the estimate after the
                                          window session) and its route stage's clock
                                          repair left a pin at 73.8 ps on the global
                                          route's wires (section 1); both addressed in
                                          b2f6a2f (section 2)
4       b2f6a2f   19:09, in detailed          the session stopped during detailed routing,
                  routing                 and the machine was replaced before the next
                                          session, with the clone and its build folder
                                          (section 4)
======  ========  ======================  =================================================

1. Tries 2 and 3: the tree of main's placed block
=================================================

Tries 2 and 3 built the same tree (the stage repeats exactly). It is not
run 19's: its placed block, built by main (f5489fd's list of cells not to
use among the changes since run 17b's a912d09), gave a core mean of
403.1 ps on the tree stage's estimate (run 19: 390.0 ps), 4,104 hold
buffers in the tree stage's repair (run 19: 3,023) and a core window of
148.0 ps on the estimate before the window session (run 19: 128.4 ps). The
window session kept 685 swaps in six rounds and ended at 109.5 ps (373.7 to
483.2 ps; run 19: 92.0 ps). b2f6a2f's commit message gives 677 swaps for
this session; the log's rounds add up to 685.

The sinks' spread on the estimate after the session (``4_1_1_clock.odb``)
was not a thin tail but a second population: 4,750 of the 15,692 core
sinks at 420 ps or later, against a median of 404 ps. Grouped by the tree
cell above them, they sat behind a chain of the tree builder's delay
buffers (the tree builder's log: "Balancing latency for clock ... inserted
N delay buffers"): ``delaybuf_38`` (6,924 sinks), ``delaybuf_37`` (6,329),
``delaybuf_35`` and ``delaybuf_36`` (4,454, mean 445.0 ps on the tree
after do-cts) and ``delaybuf_34`` (3,476, mean 450.2 ps), with shorter
chains of two to four delay buffers above 26 to 159 sinks in the
correlator's gated branches, all at 415 to 465 ps. The tree builder's
``-delay_buffer_derate`` option (0 and 0.5, trials on try 3's placed block)
left the stage's log of root padding at the same 403.1 ps core mean; those
trials were stopped there and not compared further.

Try 3's route stage, on that tree, ended its clock repair with one net over
the aim, which the repair had first brought under it::

   Clock slew round 1: clknet_5_19__leaf_core_clk_regs 64.9 ps to 61.8 ps, driver moved 10.2 um, input net 21.3 ps
   Clock slew over 62.4 ps: clknet_5_19__leaf_core_clk_regs 73.8 ps
   Clock slew after global routing, target 62.4 ps: 19 drivers moved, 0 leaf buffers resized to BUFx12_ASAP7_75t_L, 11 drivers copied, 1 buffer-driven tree nets over, worst pin 73.8 ps (clkbuf_leaf_149_core_clk_regs/A)

On run 19's block the extracted clock slew read up to 1.26 times the global
route's on such a core leaf-level net, so 73.8 ps there could read over
80 ps extracted. Try 3 was stopped in the route stage's repair_design.

2. What b2f6a2f changes, and its trials
=======================================

Delay chains (``flow/trim_delay_chains.tcl``, sourced by the tree stage's
hook after the leaf split): in rounds on the placement estimate, the delay
buffer of at most three tree-cell loads whose sinks are latest against the
tree's median, weighted by their count, is taken out (its loads join its
driver's net), where its sinks stay above the tree's 1% point and their
mean above the median once its delay is taken off. Trials on try 3's tree
after do-cts (so after that stage's hold repair), each followed by the
window session's procedure on the estimate:

=====================================  ========  ===============  ==============  =============
Trial                                  Buffers   Window after     Window after    Core mean
                                       out       the trim (ps)    the session     after (ps)
=====================================  ========  ===============  ==============  =============
none (try 3 itself)                    0         148.0            109.5 (685      403.1 before
                                                                  swaps)
one load only                          12        129.2            99.1 (444)      403.0
at most three loads (b2f6a2f)          13        113.7            75.0 (108)      391.9
=====================================  ========  ===============  ==============  =============

The three-load rule took ``delaybuf_36`` (22.8 ps, 4,454 sinks at a mean of
445.0 ps), ``delaybuf_34`` (26.4 ps, 3,476 sinks), ``delaybuf_33``,
``correlator/delaybuf_23`` and nine links of the gated branches' chains.
On that trial database, whose hold had been repaired for the tree before
the trim, the session read worst setup -21.5 ps and hold -30.1 ps (func,
estimate); in the flow the trim comes before the tree stage's timing
repair, which was not tried outside try 4.

Route clock repair in passes (``flow/clock_slew_procs.tcl``): the moves,
sizes and copies run again while nets are over, up to three passes on the
global route's wires. A trial of the route stage on try 3's tree (variant
``grt21``, stopped by hand in repair_design once the repair had ended)::

   Clock slew after global routing: 1 tree nets over 62.4 ps after pass 1, once more
   Clock slew: clknet_5_19__leaf_core_clk_regs 73.8 ps, driver copied, 7 and 7 loads at 34.6 and 34.2 ps, input net 25.9 ps
   Clock slew after global routing, target 62.4 ps: 19 drivers moved, 0 leaf buffers resized to BUFx12_ASAP7_75t_L, 12 drivers copied, 0 buffer-driven tree nets over, worst pin 62.2 ps (clkbuf_leaf_26_repetition\/groups\[1\].read_clk/A)

3. Try 4
========

Try 4 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
b2f6a2f with an empty build folder (``/var/cache/ashtabula/rel11`` on this
machine), started at 19:09:51. Its stages up to the record's commit, from
the time stamps of its results and its logs:

=================================  ==========  ===============================================
Stage                              Ended       Note
=================================  ==========  ===============================================
synthesis                          19:14:44    5 minutes
floorplan and placement            19:24:35    10 minutes; every cell's supply pins on a net
                                               after global_connect (1,344 dont-touch cells
                                               lifted for it)
tree (do-cts)                      20:06:26    41 minutes 50 seconds, peak 2.9 GB
tree clock window session          20:11:02    4 minutes 36 seconds
=================================  ==========  ===============================================

In the tree stage the trim took 8 delay buffers out of the core tree
(``delaybuf_36`` above 4,454 sinks first; on this placement estimate, taken
before the stage's root padding and repairs, ``delaybuf_34`` did not
qualify), and the core mean was built at 395.9 ps on the estimate (try 3:
403.1 ps). The stage's hold repair placed 3,481 buffers for 2,246
endpoints (try 3: 4,104) and left setup at +1.8 ps (func, estimate). The
window session then read the core tree at 352.6 to 465.8 ps, a window of
113.2 ps (try 3: 148.0 ps), and took it to 82.3 ps in four rounds with
192 swaps (try 3: 109.5 ps with 685); after it, setup read -16.6 ps and
hold -0.7 ps (func, worst of SS and FF, estimate), for the route stage's
repairs to take. The lane trees were within 7.6 to 40.7 ps.

The rest of try 4 (shift session, route stage, route gate, detailed
routing, final stage with the clock ECO, sign-off and the own checks) had
not run at this record's commit, and the session ends before detailed
routing can end. The next session takes it on with the same command in the
same clone; make redoes no stage whose inputs are unchanged. The route
target of ``flow/flow.mk`` holds the global route stage, the route shift
session, the route gate and detailed routing in one recipe, so a stop
during detailed routing would make the next ``make`` redo the global route
stage (about 90 minutes) as well; in that case the recipe's last line
(``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc``) is to be run by
hand in the clone first, and written down here.

4. End of try 4
===============

Try 4 passed its route gate at about 22:23 (func and shift SS +24.8 ps, TT
+14.7 ps, FF +4.3 ps on the global route's wires, after a hold repair of
2,189 endpoints with 2,367 buffers and a route shift session of 922
buffers), and detailed routing had started when the session stopped. The
next session found a replaced machine without the clone or its build
folder, so try 4 has no routed block and no verdict, and its stage times
after the tree stage were read from its logs while it ran and are not kept. Release 1.1 was
then deferred for two RTL faults, and run 22 lays out the mended RTL with
the same flow.
