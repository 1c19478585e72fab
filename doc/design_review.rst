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
the run that covers it. Bench runs are named by their test (workload, restart,
resets, apb, backpressure). A case is one of the model's cases in tests/cases,
which the testbench replays and checks report by report against the reference
model. model/check_model.py is the model's self-check. A run marked planned is
not built yet.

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
     - case session2, also replayed on the netlists from a random memory
       fill
   * - R2
     - \|S_k\|^2 is bounded by E(n) E(n-256k), not by E(n)^2. A burst that ends
       just before the window gives a larger unnormalized metric than a 0 dB
       preamble, so no threshold separates them.
     - serious
     - A third sum F over the 768 older samples, and rho = \|C\|^2 / (3 E F),
       which is at most 1 for any input.
     - case burst, model/check_model.py
   * - R3
     - A strong interferer that does not repeat wins the raw maximum of
       \|C\|^2 over the window and hides a passing preamble.
     - serious
     - Only hypotheses that pass the threshold compete, ranked by rho.
     - case interferer
   * - R4
     - With a capture register ahead of the buffer, the frame pulse must fall
       in a 2.3 ns window that moves with the lane phase, and a pulse from
       the frame timing misses it at most restarts.
     - serious
     - Marker compare on the port word and the buffer written at the first
       lane edge, which opens a window of about 34.5 ns. Release exactly one
       cycle after the registered pulse, and a pulse before all markers sets
       a sticky error.
     - restart (six restarts at random lane phase and skew, and a phase
       sweep), Gray-bus table (planned)
   * - R5
     - A core reset alone after an odd number of accesses clears the
       acknowledge, and the next write completes with OKAY and is lost.
       Other orders give phantom accesses or stalls.
     - serious
     - Core-in-reset and APB-in-reset levels are crossed both ways. While the
       core is in reset the slave answers PSLVERR without a request, and each
       side's toggle follows the other while either is in reset.
     - apb (each reset alone after an even and an odd number of
       accesses), resets (a reset in each cycle of an access)
   * - R6
     - The SRAM views charge clock energy on every edge, so nine macros
       clocked every cycle add about 27 mW and break the 2% drop at the
       planned feed pitch.
     - serious
     - Each SRAM wrapper gates its macro's clock, enabled only in a cycle that
       reads or writes.
     - signoff power and ir on the first routed database (planned)
   * - R7
     - The 350 ps insertion was planned as a ceiling. A shorter tree takes
       budget from rpt_ready and hold from the baseband, which sign-off does
       not see.
     - serious
     - Mean arrival 335 to 365 ps at the slow corner for the core and lane
       trees, 80 ps windows, port registers within 30 ps of the mean, gated
       branches balanced.
     - skew and insertion script after clock tree synthesis and on the final
       layout, both corners (planned)
   * - R8
     - A combiner column cannot rotate a 25-bit lag sum in one 0.9042 ns
       stage at the slow corner, and its cell count was half the real one.
     - serious
     - Rotation, sum and magnitude are pipelined alike in every column, the
       threshold product is formed once at the centre, and one column is
       synthesized and placed first to size the end regions.
     - synthesis of one column alone at the slow corner (planned), and
       workload for the 9-cycle rate
   * - R9
     - Metric, energy, beam, flag, bin and delay at full width need 101 bits,
       more than the 64-bit report.
     - moderate
     - 12-bit rho, 16-bit floating energy and a 17-bit delay.
     - case fullscale, and model/check_model.py for a window over 65,536
       samples
   * - R10
     - Buffer fields in beam order do not match the arrival order, so a
       shifted word pairs six of eight beams with another beam's history.
     - moderate
     - Fields are kept in arrival order.
     - case beam5
   * - R11
     - In 255 of 256 periods, group 1's last write meets the next period's
       read of the same macro.
     - moderate
     - Fixed read and write cycles per beam group.
     - an assertion in the repetition buffer, checked in every bench run
   * - R12
     - An 8-word buffer overflows at four words of skew, because its check
       sees the reads two lane edges late.
     - moderate
     - 16 words with 5-bit Gray pointers, overflow judged on the core side.
     - restart (a lane four words ahead, pulse at each end of its window),
       Gray-bus table (planned)
   * - R13
     - A reset of one lane leaves the others in their old alignment, and
       they are later released from stale positions.
     - moderate
     - Any lane or core reset, or a sticky alignment error, sends every lane
       back to search, and the next release needs a new marker on every lane.
     - resets (each lane reset alone at a random slot, then a restart with
       markers only)
   * - R14
     - With a pipelined reset fanout, two or three reports move while
       core_rst_n is low, and ports stay deaf after release.
     - moderate
     - Port handshakes are gated right after the reset synchronizer, and the
       specification gives the first accepting cycle after each reset.
     - resets (core reset in each cycle of a report burst, markers around
       the first accepting lane edge after a lane reset)
   * - R15
     - A design that releases on data arrival meets the lane latency while its
       frame-to-sample latency moves by up to 36 cycles between restarts.
     - moderate
     - The restart run prints frame_latency_spread_cycles, locked at 0, and
       the crossing bound is locked at one core period.
     - restart, and a release-on-arrival variant that must fail it
       (planned)
   * - R16
     - A preamble with a 72-sample cyclic prefix gives 73 hypotheses of equal
       metric, and the reported delay wanders between them.
     - moderate
     - The specification fixes the reported point of a plateau and the tie
       rules.
     - case plateau, model/check_model.py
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
     - apb (NCO writes during traffic, clears swept across a set, window
       registers changed inside windows)
   * - R19
     - Bins b and B-b tie on real lag sums, silence passes a compare that
       allows equality, and an odd column count brings the two sides to the
       merge one cycle apart.
     - low
     - Ties go to the lowest bin, the compare is strict, and the shorter side
       has one more return stage.
     - case zero, and model/check_model.py at 6 to 10 columns, odd counts
       included
   * - R20
     - The window was counted per beam by arrival, and hypothesis_cycles was
       9 by construction.
     - low
     - The window is judged on the carried sample index, latched once per
       pulse, and the workload plants a peak at a random delay in every
       window of every beam.
     - workload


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
     - apb (frequencies kept through a lane reset and a restart), case
       session2
   * - S2
     - After a search starts, a lane can still write old words, and the core
       cannot tell them from words after a new marker.
     - serious
     - Each lane reports a stopped level once it has stopped writing and
       cleared its pointer, and the core holds the search until all four
       lanes are stopped.
     - resets (lane reset during traffic, then a restart), restart
   * - S3
     - A core reset changes rpt_valid between clock edges, since the
       handshake was gated by the asynchronous synchronizer output.
     - moderate
     - A port enable flop after the reset synchronizer gates the handshakes,
       so rpt_valid changes only at core_clk edges.
     - resets (core reset in each cycle of a report burst)


3. Not adopted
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
