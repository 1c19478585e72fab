=====================================================================
Run 14: bench tests for the mutants check, and a long-window run
=====================================================================

Run 14 changes only the testbench and the project's own checks, and runs
sign-off again on the block of run 13 (release 1.0), whose databases it
leaves as they are. It has three parts: two new checks in the apb run of
the bench (commit 4df1818), a long-window run over 65,600 samples as an own
check (commit d884eac), and a comparison of the two-corner timing sessions
of the own checks with one-corner sessions. Every part ran in the clean
clone of run 13 (its build folder, with the flow's results untouched) or on
its files.

1. Bench
========

The release run's mutants check caught 27 of the 30 mutants drawn over all
modules and 17 of the 20 drawn in control logic, one of them proved
equivalent. Two new checks in the apb run answer two of the six survivors.

* Window cuts. Nine pulses each latch while the window before them is
  still closing, from four cycles before to four cycles after strobe 7 of
  the last index reaches the peak tracker, one cycle apart, so that the
  latch meets every cycle of a strobe slot. From the stream timing of the
  specification the bench predicts which beams report before the cut, and
  checks their number and strobe order, then that the last window gives
  all 16 reports and that STATUS reads aligned with no error. It catches
  the stale term of the peak tracker's stage 2 stuck at 0
  (peak_tracker.sv line 118).
* Low signal level. A short session at amplitudes of 1 and 2, just past
  index 256, with a threshold of at most 4, keeps 3EF between about 10^4
  and 10^5, where the low bits of the divider's operand move rho. Every
  report is compared with the bench's model, and the check fails if fewer
  than eight detections are predicted. It catches bit 4 of divider 0's
  loaded operand stuck at 0 (metric_divider.sv line 105), which turns rho
  44 into 29 in one report.

Each check passes on the RTL and fails on an RTL copy that carries its
mutant. The other runs, their random draws and their figures are unchanged
(the workload, restart, resets and backpressure logs equal run 13's line for
line, timing lines aside); the apb run grows from 104 to 143 us simulated.

2. Sign-off at 4df1818
======================

``make signoff SIGNOFF_AFTER= SIGNOFF_ARGS=--record`` ran at 4df1818 in the
clone of run 13, from 03:31 to 04:25, with the locked limits beside the
clone, and gave::

   SIGNOFF PASS ashtabula: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote ``runs/signoff.csv`` again unchanged. Of the 110
figures of ``report.json`` only three differ from run 13's: the share of
mutants caught (90.0 to 93.3% of all, 85.0 to 90.0% of control) and the RTL
simulation time. Gate-level simulation passes with the new apb run on the
synthesized and the final netlist, and every own check passes, with the
figures of run 13.

The mutants check now leaves four survivors, given in the following table.
For three of them no legal stimulus was found that reaches an output, and
the table gives the reasoning; it is reasoning, not a proof, and the
command's own proof did not decide them within its time.

======  =======================================  ===========================================================
Mutant  Change                                   Why no bench run catches it
======  =======================================  ===========================================================
21      register_file.sv line 217:               The APB slave returns zero on the completion of a write
        ``!command_write`` stuck at 0            whatever the core sends, and every read that completes
                                                 loads the acknowledge data again in the core, on the edge
                                                 that toggles the acknowledge. In a reset of either side
                                                 the data is cleared or the slave is still held.
27      repetition_buffer.sv line 68:            The sample index starts at 0 at every release, and no
        period_index bit 12 stuck at 0           sign-off run goes past index about 2,150. A window over
                                                 index 4,096 takes about 592,000 core cycles, 12 to 14 s
                                                 of wall time, beyond the bench's time budget. The
                                                 long-window run below catches it.
97      doppler_precomp.sv line 486:             The cosine register keeps the right value through stages
        stage_valid[2] inverted as the cosine    6 to 9 unless a second strobe comes 1 to 7 cycles after
        register's enable                        the first, and the alignment unit issues one strobe every
                                                 9 cycles while aligned and none otherwise.
109     lane_align.sv line 142: rst_n stuck at   In a core reset the alignment state is SEARCH, so zeros
        1 in the buffer error event              flush the four-stage error pipe within about five cycles,
                                                 well inside the specified 32-cycle minimum reset, while
                                                 the register file is still held.
======  =======================================  ===========================================================

3. Long-window run
==================

Review finding R9 asks for a window over 65,536 samples with each field
against the model. The bench mode ``+test=long-window``, which no sign-off
run names, programs one window from index 2 over 65,600 samples, plants
preambles of five repetitions in seven beams (four at full scale) at
indices that together set bits 12 to 16, puts low noise on two beams, and
predicts each beam's report over all three lags in the bench. Every report
is compared field by field (beam, detection, bin, delay, rho, exponent,
mantissa), then STATUS and DROP_COUNT. ``make long-window`` builds the bench
with Verilator and runs it under a time limit; it is an own check of
``make signoff`` from commit d884eac.

``make long-window`` at d884eac built the bench in 55 s, ran 8.54 ms of
simulated time in 184 s and printed ``LONG-WINDOW PASS``. Beams 5 and 13
reported delays of 65,562 and 65,582 at rho 4095, beam 11 54,034 and beam 2
4,332. ``make long-window-demo`` runs the same test on an RTL copy with
bit 12 of the repetition buffer's period index stuck at 0 and succeeded,
since the test failed::

   LONG-WINDOW FAIL: report 2: expected 8b865f9f585e5400 (beam 8 det 1 bin 14 delay 13052 ...),
   seen 8b845f9f585e5400 (beam 8 det 1 bin 14 delay 8956 ...)

``make signoff SIGNOFF_AFTER= SIGNOFF_ARGS=--record`` then ran again at
d884eac in the same clone, from 04:29 to 05:30. Sign-off gave the same
verdict (SIGNOFF PASS, 28 checks passing), the same mutant verdicts and the
same figures, and wrote ``runs/signoff.csv`` unchanged. Every own check
passed, the long-window run among them (``LONG-WINDOW PASS``, 209 s). The
summary of that run, ``build/signoff/summary.txt``, reads::

   signoff        PASS     exit 0
   four_state     PASS     FOUR-STATE PASS
   long_window    PASS     LONG-WINDOW PASS
   scan_shift     PASS     SCAN-SHIFT PASS
   gray_table     PASS     GRAY-TABLE PASS
   restart_table  PASS     RESTART-TABLE PASS
   clock_report   PASS     CLOCK-REPORT PASS
   clock_slew     PASS     CLOCK-SLEW PASS (func);CLOCK-SLEW PASS (shift)
   utilization    PASS     UTILIZATION PASS
   handoff        PASS     HANDOFF PASS

A clean clone of d884eac then passed the test command of CI (``.ci/run``,
with an empty home folder) in 21 minutes.

The run stays narrow: no Doppler, one window, and the expected reports come
from the bench's own arithmetic of the specification, which matched the RTL
bit for bit on two seeds but was not compared with the reference model.

4. One corner a session
=======================

The clock report, the clock-pin slew check and the Gray-bus table load
both corners in one timer session. With several corners loaded, the timer
can give a generated clock the slow corner's latency at the fast corner,
and a timing model written so gets the slow clock-to-output. The block has
no generated clock, and the hand-off timing models are already written one
mode and corner a session. To confirm the two-corner figures, the clock
report and the Gray-bus table were run again on run 13's export
(``layout/final.odb``) with one corner's Liberty and SPEF in both slots of
the session, once for FF and once for SS.

Every line of the clock report (mean, earliest and latest sink, window and
port-register spread of the six clocks) and every bit and bus of the
Gray-bus table (40 bit delays and 8 skews a corner) equals run 13's
two-corner session, at both corners: core_clk 349.0 ps mean and 72.3 ps
window at SS, 215.5 ps and 59.3 ps at FF, and the lane 2 write bus skew
212.9 ps at SS and 96.4 ps at FF. The hand-off models agree: rpt_data's
clock-to-output is 592.9 ps in the SS model and 353.1 ps in the FF model.

What the run showed
===================

The block of release 1.0 still signs off with the stronger bench. Two of
the six survivors now have a test in the sign-off bench and a third in the
long-window run; for the other three no legal stimulus was found, and they
stay listed as open. The own checks' two-corner sessions give the same
figures as one-corner sessions on this block.
