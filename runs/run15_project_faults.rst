==================================================================
Run 15: project faults, and the pulse to report latency held
==================================================================

Run 15 changes the sign-off configuration, the testbench and the test
inputs, and runs sign-off again on the block of run 13 (release 1.0), whose
databases it leaves as they are. It adds four project faults, which the
sign-off command plants in a copy of the project and must see caught, and a
bench check that ties the lane latency figure to the release edge that the
ports show. The first part was signed off in the clean clone of run 13,
with its build folder and the flow's results untouched, and with the locked
limits beside the clone; the second part's function checks ran in a clean
clone of its own (section 4).

1. Project faults
=================

Until run 14 the command's faults check had nothing to judge. Review finding
R15 asks that a design which releases on data arrival fail the bench, and
that had been argued only. Each fault in the following table is a patch with
a header that calls it a deliberate test bug. The command applies it to a
copy of the project, runs the named check on a clean copy and on the
faulted one, and passes the fault only if the check passes on the first and
fails on the second.

======================  ====================================  ====================  ==============================================
Fault                   Change in the copy                    Caught by             Failure in the faulted copy
======================  ====================================  ====================  ==============================================
release_on_arrival      lane_align leaves ARMED when every    bench, restart run    first ``FAIL: report 4``, rho 153 against 149;
                        buffer shows word 0, without the                            then ``FAIL: restarts: frame pulse to first
                        registered pulse                                            report 183 to 214 core cycles over 6 link
                                                                                    starts``
pulse_registered_twice  the frame pulse passes two registers  bench, restart run    ``FAIL: restarts: frame pulse to first report
                        before the release logic                                    78 to 78 core cycles, planned release gives 77``
apb_waiting_without_    the APB slave's waiting flag loses    ``make four-state``   ``apb_pready is x``
reset                   its reset term
period_index_bit_12_    bit 12 of the repetition buffer's     ``make long-window``  ``FAIL: long window, beam 8: delay 8956,
stuck                   period index stuck at 0                                     model 13052``
======================  ====================================  ====================  ==============================================

The first two lines are from the bench logs that the faults check of run
15b left in the faulted copies; the command quotes the first failing line
of the named run. With release_on_arrival the restart run's phase sweep also fails (167 to 219
cycles over 15 link starts), the spread figure reads 52 cycles, and every
other bench run fails too, since the release now comes before the pulse and
every delay moves by one sample. The
faults check takes about 8.5 minutes of a sign-off run, most of it in the
two long-window simulations.

2. Pulse to report latency
==========================

The restart run prints the lane latency from the planned release edge: the
pulse driven after core edge c is registered at edge c + 1, and the aligned
sample registers load at edge c + 3. The ports do not show that load. Until
run 15 the bench required the pulse to first report latency to be equal at
every link start, but not equal to any value, so a block that released a
fixed number of cycles late would have printed a lane latency shorter than
its own. The stream latency table of the specification (section Lockstep
read and slots) puts the first report of a window, in slot 0, 74 cycles after
its read cycle, so the restart run and the phase sweep now require exactly
77 cycles.

Bench-only runs of the sign-off command (``--only bench``) in separate
clones showed the effect of the pulse_registered_twice patch, as the
following table gives.

=====================  ======================================  ============================================
Bench                  Restart run                             Other runs
=====================  ======================================  ============================================
before the new check   passes, 78 cycles at every link start   resets fails: ``frame pulse at core edge 3
                                                               after the core reset: align_error 1``
with the new check     fails, 78 cycles against 77             resets fails as before
=====================  ======================================  ============================================

The unpatched RTL passes both benches with 77 cycles at all 21 link starts
and a lane latency of 51.011 ns.

3. Bench time
=============

The command asks that all bench runs together take under 40 seconds, and
they take about 53 to 59 seconds. A profile of the workload run (283 us,
313,090 core cycles) with callgrind put 84.5% of the 60.0 billion
instructions in the design's own logic, clock-gate latch models included,
13.1% in the simulator's scheduler and 0.35% in the bench's processes. A
bench variant with clocks and lanes only, and no checks or data, still took
92.5% of the instructions, and a design with only its core clock running
89.6%. The combiner columns alone took about 48% of the time. No run waits
past its last check beyond the 100 cycles that confirm that no extra report
comes, and each run is sized by the windows that it checks, so the limit is
not met and stays listed as open.

4. Sign-off
===========

Run 15 has two parts, one for each commit.

Run 15a, at b47b772 (the first three faults, and the bench before the
77-cycle check), was ``make signoff SIGNOFF_AFTER= SIGNOFF_ARGS=--record``
in the clean clone of run 13 with its build folder, on 2026-12-26 from
06:38 to 07:48, 8 threads. ``signoff run`` gave SIGNOFF PASS with 29 checks
passing and none open: the lock was compared, the faults check passed 3 of
3 faults in 511 s, and frozen, antenna, rebuilt, levels and record had
nothing to judge. Every own check of ``make signoff`` passed, and the
record in ``runs/signoff.csv`` was written again unchanged, so every
sign-off figure equals run 13's. The mutants check gave 28 of 30 over all
(93.3%) and 18 of 20 of the control mutants (90%), with survivors 21, 27,
97 and 109 as in run 14; the RTL simulations took 58.8 s.

Run 15b, at 6d75e9a, was first started as the same command in the same
clone at 07:51. The machine stopped at about 08:00, and the clone, its
build folder and the logs were lost with it, so that try gave no result.
On the replacement machine the function checks with the faults ran in a
clean clone of 6d75e9a, from 08:13 to 08:33, on 4 threads beside the flow
of run 16::

   signoff run signoff/ashtabula.toml --only lock,design,bench,coverage,mutants,faults -j 4

=========  ======================================================================
Check      Result
=========  ======================================================================
lock       PASS, 2 of 2 items
design     PASS, 14 of 14 items
bench      PASS, 19 of 19 items; the runs took 79 s in all (note: over 40 s)
coverage   PASS, 5 of 5 items
mutants    PASS, 2 of 2 items; survivors 21, 27, 97 and 109, as in run 15a
faults     PASS, 4 of 4 faults caught, 572 s
=========  ======================================================================

The verdict is SIGNOFF PARTIAL, as for every ``--only`` run, with the
figures bench_hypothesis_cycles=9, bench_lane_latency_ns=51.011 and
bench_frame_latency_spread_cycles=0. The bench's 79 s are more than the
53 to 59 s of runs alone, since the flow of run 16 shared the machine.
Run 15b changes the bench only, and the block of run 13 was not signed off
again with it in this run; run 16 does that from an empty build folder.

What the run showed
===================

The four project faults are caught by the check that each names, and the
clean project passes the same checks, so the sign-off command now judges
review finding R15 (release on data arrival), a release a fixed number of
cycles late, the APB wait flag's reset, and the long window's bit 12 of
the period index. The last of these is mutant survivor 27 of the command's
mutants check, which the bench's runs cannot reach within their time; the
fault shows that the long-window run of ``make signoff`` catches it.

The restart run now holds the pulse to first report latency at the planned
77 cycles, so the lane latency that it prints (51.011 ns at most) is the
block's own. The bench's time over the command's 40 s stays open with the
profile in section 3.
