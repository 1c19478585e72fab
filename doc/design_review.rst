========================
Ashtabula design review
========================

The plan of the block was reviewed against the requirements before any design
work, by reviewers who had no part in it. Each finding is a concrete case that
fails under the plan as it stood. The plan was then fixed, and a second review
of the fixed plan found three more cases. This document keeps the result.


1. Findings
===========

Each finding is given in the following table with its failing case, its
severity, the fix that is now in the specification or the reason for none, and
the run that covers it. The testbench runs are named by their test:
workload, restart, resets, apb, backpressure, session2, burst-beam5,
interferer, plateau, zero-table, fullscale and lane-fast. The six from session2 to
fullscale replay the model's cases in tests/cases and check every report
against the reference model; zero-table replays case zero, then case
table, which no finding names (it shows each NCO table entry one step
off). All of them
pass on the RTL, last in the bench check whose commit the README names, and the restart
run passes on the final netlist, last in run 15a. The long-window run, an own check of
``make signoff`` that no bench run of the sign-off command names, covers
a window over 65,536 samples. model/check_model.py is
the model's self-check. A run marked planned has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a restart, or from power-up, the samples read 256, 512, 768 and
       1024 back are left from an earlier session. Their subtract terms were
       never added, so E goes negative and the lag sums are off by far more
       than the noise until the next release.
     - serious
     - A repetition count started at the release forces x(n-256j) to zero
       while n < 256j, and the release clears every per-beam ring.
     - session2, and each short session of the restart run
   * - R2
     - \|S_k\|^2 is bounded by E(n) E(n-256k), not by E(n)^2. A burst that ends
       just before the window gives a larger unnormalized metric than a 0 dB
       preamble, so no threshold separates them.
     - serious
     - A third sum F over the 768 older samples, and rho = \|C\|^2 / (3 E F),
       which is at most 1 for any input.
     - burst-beam5 (case burst), model/check_model.py
   * - R3
     - A strong interferer that does not repeat wins the raw maximum of
       \|C\|^2 over the window and hides a passing preamble.
     - serious
     - Only hypotheses that pass the threshold compete, ranked by rho.
     - interferer
   * - R4
     - With a capture register ahead of the buffer, the frame pulse must fall
       in a 2.3 ns window that moves with the lane phase, and a pulse from
       the frame timing misses it at most restarts.
     - serious
     - Marker compare on the port word and the buffer written at the first
       lane edge, which opens a window of about 34.5 ns. Release exactly one
       cycle after the registered pulse, and a pulse before all markers sets
       a sticky error.
     - restart: six restarts with the last lane's phase drawn at random, the
       others 0 to 4 words ahead, input delays of 2 and 14 ns, and a 15-point
       phase sweep. Lane latency at most 51.011 ns, spread 0 cycles (run 14);
       pulse to first report exactly 77 cycles (3 to the sample load, 74 to
       the report) at all 21 link starts, which the bench requires since
       run 15, so a release a fixed number of cycles late fails.
       Gray-bus table from extracted parasitics, run 13 (release): longest bit
       326.5 ps, largest skew 212.9 ps at both corners, pass; restart table,
       run 13: 77 cycles at every restart on RTL and the final netlist, pass
   * - R5
     - A core reset alone after an odd number of accesses clears the
       acknowledge, and the next write completes with OKAY and is lost.
       Other orders give phantom accesses or stalls.
     - serious
     - Core-in-reset and APB-in-reset levels are crossed both ways. While
       either side is in reset, the acknowledge toggle in the core copies the
       synchronized request toggle. The APB slave holds its request toggle
       while the core is not ready and answers PSLVERR at once. A request sent
       just before the APB side sees a core reset must reach the register file
       while it is still in reset, so the core reset minimum grew to 32 core
       cycles.
     - apb (each reset alone after an even and an odd number of accesses,
       an access in the first APB cycle after each release), resets (a reset
       in each cycle of an access, at the minimum length)
   * - R6
     - The SRAM views charge clock energy on every edge, so nine macros
       clocked every cycle add about 27 mW and break the 2% drop at the
       planned feed pitch.
     - serious
     - Each SRAM wrapper gates its macro's clock, enabled only in a cycle that
       reads or writes.
     - signoff power and ir on the routed database, run 13 (release): 67.1 mW with
       the macros at 18.0 mW, drop VDD 1.56%, VSS 1.94%, pass
   * - R7
     - The 350 ps insertion was planned as a ceiling. A shorter tree takes
       budget from rpt_ready and hold from the baseband, which sign-off does
       not see.
     - serious
     - Mean arrival 335 to 365 ps at the slow corner for the core and lane
       trees, 80 ps windows, port registers within 30 ps of the mean, gated
       branches balanced.
     - the clock report script after routing, both corners, run 13 (release): every
       mean from 342.3 to 349.7 ps, every port offset and every window pass
       (core 72.3 ps at the slow corner, after the ECO stage's threshold
       swaps; 98.5 ps in run 11)
   * - R8
     - A combiner column cannot rotate a 25-bit lag sum in one 0.9042 ns
       stage at the slow corner, and its cell count was half the real one.
     - serious
     - Rotation, sum and magnitude are pipelined alike in every column, the
       pass is decided once at the centre after the division, and the column
       count is set from synthesis.
     - workload (9.000 cycles per hypothesis), and the synthesis of the
       columns (about 8,500 cells each)
   * - R9
     - Metric, energy, beam, flag, bin and delay at full width need 101 bits,
       more than the 64-bit report.
     - moderate
     - 12-bit rho, 16-bit floating energy and a 17-bit delay.
     - fullscale, model/check_model.py, and the long-window run (own
       check, run 14: one window of 65,600 samples, delays of 65,562 and
       65,582 and every field of the 16 reports equal to the bench's
       model, LONG-WINDOW PASS)
   * - R10
     - Buffer fields in beam order do not match the arrival order, so a
       shifted word pairs six of eight beams with another beam's history.
     - moderate
     - Fields are kept in arrival order.
     - burst-beam5 (case beam5)
   * - R11
     - In 255 of 256 periods, group 1's last write meets the next period's
       read of the same macro.
     - moderate
     - Fixed read and write cycles per beam group.
     - the assertion in the repetition buffer RTL, active in every run
   * - R12
     - An 8-word buffer overflows at four words of skew, because its check
       sees the reads two lane edges late.
     - moderate
     - 16 words with 5-bit Gray pointers, overflow judged on the core side.
     - restart (a lane exactly 4 words ahead, with the pulse at both ends of
       its window), apb (an overflow and an underflow)
   * - R13
     - A reset of one lane leaves the others in their old alignment, and
       they are later released from stale positions.
     - moderate
     - Any lane or core reset, or a sticky alignment error, sends every lane
       back to search, and the next release needs a new marker on every lane.
     - resets (each lane reset alone during traffic, then a restart with
       markers only)
   * - R14
     - With a pipelined reset fanout, two or three reports move while
       core_rst_n is low, and ports stay deaf after release.
     - moderate
     - Port handshakes are gated right after the reset synchronizer, and the
       specification gives the first accepting cycle after each reset.
     - resets (core reset in each of 8 cycles of a report burst, rpt_valid
       changing only at core_clk edges, markers at lane edges 1 to 4, 7 and 8
       after a lane reset ignored and at edges 9 and 10 accepted)
   * - R15
     - A design that releases on data arrival meets the lane latency while its
       frame-to-sample latency moves by up to 36 cycles between restarts.
     - moderate
     - The restart run prints frame_latency_spread_cycles, locked at 0, and
       the crossing bound is locked at one core period.
     - restart (spread 0 over 21 link starts), and the project fault
       release_on_arrival, which the sign-off command plants in a copy of the
       RTL: its restart run fails with 183 to 214 core cycles from the pulse
       to the first report over six restarts and 167 to 219 over the phase
       sweep (run 15); the fault pulse_registered_twice, a release one cycle
       late, fails it with 78 cycles against 77 (run 15)
   * - R16
     - A preamble with a 72-sample cyclic prefix gives 73 hypotheses of equal
       metric, and the reported delay wanders between them.
     - moderate
     - The specification fixes the reported point of a plateau and the tie
       rules.
     - plateau, model/check_model.py
   * - R17
     - The report queue's single-port macro meets a write and a read, and its
       behaviour when full was not defined.
     - low
     - Write priority, two output registers, and a drop with a sticky flag
       and a count.
     - backpressure
   * - R18
     - Requests that meet on one resource had no outcome (an NCO write in the
       slot that advances its ring, a clear against a set of a sticky flag,
       window settings changed in a window).
     - low
     - The Ashtabula interface, section Requests that meet, states each
       outcome.
     - apb (NCO writes during traffic, W1C clears swept across a set,
       window registers changed inside windows), with the weaknesses of
       section 3
   * - R19
     - Bins b and B-b tie on real lag sums, silence passes a compare that
       allows equality, and an odd column count brings the two sides to the
       merge one cycle apart.
     - low
     - Ties go to the lowest bin, the compare is strict, and the shorter side
       has one more return stage.
     - zero-table (case zero), and model/check_model.py at 6 to 10 columns, odd counts
       included
   * - R20
     - The window was counted per beam by arrival, and hypothesis_cycles was
       9 by construction.
     - low
     - The window is judged on the carried sample index, latched once per
       pulse, and the workload plants a peak at a random delay in every
       window of every beam.
     - workload (9.000 cycles per hypothesis)


2. Second review
================

The second review of the fixed plan found the cases in the following table.
Their fixes are in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The release clears every per-beam ring, so it also erases the Doppler
       frequencies that software programmed before the link came up.
     - serious
     - The frequency words sit in their own ring, each word tagged with its
       beam. While the block is not aligned the ring turns until beam 0 is at
       its head and then stays parked there. The release clears only the
       phases, and a write finds its word by tag on the ring's next state.
     - apb (all 16 NCO frequencies programmed, lane 2 reset alone, a
       restart, and a session with Doppler on every beam checked bit for bit
       against the model)
   * - S2
     - After a search starts, a lane can still write old words, and the core
       cannot tell them from words after a new marker.
     - serious
     - Each lane reports a stopped level once it has stopped writing and
       cleared its pointer, and the core holds the search until all four
       lanes are stopped.
     - resets (a lane reset alone, the search and stopped handshake, markers
       accepted only after search has fallen)
   * - S3
     - A core reset changes rpt_valid between clock edges, since the
       handshake was gated by the asynchronous synchronizer output.
     - moderate
     - A port enable flop after the reset synchronizer gates the handshakes,
       so rpt_valid changes only at core_clk edges.
     - resets (the R14 monitor of rpt_valid and rpt_ready)


3. Findings on release 1.0
==========================

Release 1.0 was examined as a block that chip integration takes and that
may need a late fix. The cases in the following table were found, and their
fixes are in the specification and the flow of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The block has no spare cells, so any change of function after the
       release needs new base layers.
     - serious
     - 48 clusters of kit cells in the RTL (``spare_cells``), placed and
       fixed by a stated rule before the clock tree, their flops on the core
       tree and the scan chains (specification, section 11.5).
     - ``make spares`` and the floorplan check on every placement; sign-off
       on the 1.1 block (planned)
   * - F2
     - The flow's hold sessions timed inputs from a reference of their own
       choice, left the typical corner out, and in shift read the clock gate's
       view with its enable condition, so that 10,786 of 17,833 registers had
       no clock there. The hold ECO then added 115 delay buffers after
       detailed routing and routed every wire again.
     - moderate
     - Every hold session times each input from the worst reference that
       sign-off can choose, at SS, TT and FF, with the clock gate's view as
       sign-off reads it. After detailed routing only cells of the same
       footprint are swapped, and detailed routing runs once.
     - run 17 at global route; the 1.1 release run (planned)
   * - F3
     - Neither SDC limits the transition on clock paths. A core tree pin read
       112.1 ps at SS and 114.4 ps at FF while the register pins read at most
       29.3 ps.
     - moderate
     - Both SDCs set an 80 ps clock-path limit, the tree stage repairs the
       nets over it, and the own clock-slew check fails on any tree pin over
       it.
     - ``make clock-slew`` in ``make signoff``; sign-off's electrical check
       on the 1.1 block (planned)
   * - F4
     - Sign-off's clock_skew figure (94.1 ps) and the project's core window
       (72.3 ps at SS) disagree, and no document says why.
     - minor
     - The integration notes reconcile the two figures on the 1.1 block.
     - the 1.1 release run (planned)


4. Weaknesses of the coverage
=============================

The testbench observes the block only at its ports, and it cannot isolate the
cases in the following list there. Their outcomes are stated in the Ashtabula
interface, sections Fields and Requests that meet, and rest on the RTL as
written:

* a W1C clear of a STATUS flag in the same cycle as a set of that flag (the apb
  run sweeps clears across a set and checks only that the outcome changes
  once),
* an NCO_FREQ write in the cycle in which the frequency ring advances,
* DROP_COUNT saturation at 65,535, which needs 65,536 dropped reports.


5. Not adopted
==============

Two proposals were not adopted. They are given in the following table with
the reason.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Proposal
     - Reason
   * - lower the cell limit to the 50,000 cells of the requirements
     - The limit stays at twice that figure, because synthesis settings alone
       move the count by half. The count is set through NUM_COLUMNS and
       reported at each synthesis.
   * - lock skew and insertion delay as sign-off goals
     - Sign-off's figures cover one clock and count only its registers. The
       project's own skew and insertion script measures every clock against
       the bounds of R7.
