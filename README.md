# Ashtabula

Ashtabula is one PRACH detector slice of a satellite gNB payload processor.
It takes the PRACH-band samples of 16 beams on four 1.2288 Gb/s lanes,
removes each beam's predicted Doppler, keeps the last four 256-sample
repetitions of every beam in eight 256x128 SRAM macros, correlates every
sample with the samples one, two and three repetitions back, searches each
delay hypothesis over 18 Doppler bins in six combiner columns every 9 core
cycles, and reports each beam's peak delay and bin over a 64-bit valid/ready
port. It is one flat block in ASAP7 at a 1105.92 MHz core clock.

![Routed block of run 13 (release 1.0), M2 to M9](doc/pictures/routed.png)

Release 1.0 is commit 6279021 (tag `v1.0`). Run 13, the release run, built
it from a clean checkout of that commit with an empty build folder: `make
signoff` ran the flow from synthesis to the GDS, its ECO stage included, in
4 hours 21 minutes on 8 threads. Its sign-off step was refused at once,
since the command writes the record in a run of its own (`--record` and
`--release` had been given together), so `make signoff SIGNOFF_AFTER=
SIGNOFF_ARGS=--record` then ran on the same checkout and build: `signoff
run` gave SIGNOFF PASS with 27 checks passing and none open (lock, frozen,
antenna, rebuilt, levels, faults and record not applicable; the clone had no
copy of the locked limits beside it), and every own check passed. `signoff
run --release`, in a run of its own on the same build with the locked limits
beside the clone, gave SIGNOFF PASS with 29 checks passing (lock and record
compared; frozen, antenna, rebuilt, levels and faults not applicable). Every
database of run 13 equals run 12's byte for byte, and so does every sign-off
figure (the record in `runs/signoff.csv` was written again unchanged).
Figures are from run 13 unless the row says otherwise. The commits from
6279021 to 267cbbd change the testbench, the project's own checks, this
README, the run records and the documents, and none of the RTL, constraints
or flow; the later ones are release 1.1's work, given below. Run 14
(commit d884eac, record in `runs/run14_bench_tests.rst`) ran `make signoff`
again on run 13's block with the stronger bench and the new long-window
check: SIGNOFF PASS, every own check passing, and every sign-off figure equal
to run 13's but the mutants shares. Run 15 (record in
`runs/run15_project_faults.rst`) gave the command's faults check four
project faults to judge and made the restart run hold the pulse to first
report latency at 77 cycles: at b47b772, `make signoff SIGNOFF_AFTER=
SIGNOFF_ARGS=--record` on run 13's block gave SIGNOFF PASS with 29 checks
passing (faults 3 of 3; frozen, antenna, rebuilt, levels and record not
applicable), every own check passing and the record unchanged; at 6d75e9a
the function checks with the faults passed (faults 4 of 4). The bench,
mutants and faults figures below are from the last of these, 6d75e9a. Run
16 (record in `runs/run16_rebuild.rst`) rebuilt the block at 6d75e9a from
an empty build folder on a replaced machine: the ECO stage's sign-off
slacks, the 5,751 hold buffers and the routed picture came out equal to
run 13's; its sign-off run was stopped before a verdict, so the block's
sign-off remains that of runs 13 and 15a.

Release 1.1 is in progress on main and is not signed off: every figure in
the following table is still release 1.0's, from the run the row names. Since
1.0 the block carries 48 clusters of spare cells (1,536 cells, 1.64% of the
placed cells) fixed by a stated rule before the clock tree, both SDCs limit
clock-path transition to 80 ps with a repair in the tree stage and again on
the global route's wires, and the flow's hold sessions time every input from
the worst reference that sign-off can choose at SS, TT and FF, so that the
ECO stage after detailed routing only swaps cells of the same footprint and
detailed routing runs once. Runs 17 to 20 are development runs of these
changes (records in `runs/`). Run 19 (`runs/run19_clock_window_and_drift.rst`),
started by hand from run 17b's placed block, is the first 1.1 block whose
sign-off slack run passes in both modes at every corner (setup +3.7 ps at
SS, hold +3.75 ps at FF), with detailed routing run once (99 minutes,
41.2 GB) and 7,622 hold buffers, none after detailed routing. The whole
of sign-off on that block (run 20, `runs/run20_mean_supply_and_route_stage.rst`)
passed 27 checks and failed grid and ir, because the 1,344 spare logic and
tie cells had their supply pins on no net (`global_connect` skips
dont-touch cells; fixed in 4d828e6), and record, whose figures the spares
move. Since run 19, main sets each tree's mean arrival in the clock ECO
(run 19's core mean, 368.7 ps, over the 335 to 365 ps target, goes to
358.0 ps with three root cells one threshold step faster), leaves the
clock-path derates of the hold sessions as the constraints set them (the
widened derate doubled the hold repair's work), and its window rounds judge
each cell once a round (on run 19's tree the session chose the same swaps
in 250 s; run 19's own, with four more rounds that were undone, took
15.5 minutes). Run 20's route stage of those changes, on run
19's tree, passed the route gate (hold +5.2 ps at FF on the global route's
wires, every clock pin at 64.6 ps or less there against the 62.4 ps aim).

Release 1.1's release run (run 21, `runs/run21_release11_clean_checkout.rst`)
ended without a verdict: its fourth try, of b2f6a2f, passed the route gate
(hold +4.3 ps at FF on the global route's wires) and was in detailed
routing when the session stopped, and the machine was replaced with its
clone and build folder before the next. Release 1.1 is deferred behind the
two RTL faults below.

Two faults of the frozen RTL are in release 1.0 and mended on main in
c6c0f51. A lane whose buffer filled while aligned (a lane clock running
fast) was never reported, because the lane's lagging copy of the read
pointer stops its writes at a level of 14 or 15 as the core sees it; the
block now ends the alignment with buffer_error at a level of 14 or more
while aligned (specification, section Release). An APB read acknowledged
just before a core reset completed with 0 and no PSLVERR, because the core
reset cleared the held read data; that register now has no reset. The bench
run lane-fast (one lane clock 25% fast after a release) and a sweep in the
resets run (core reset 0 to 46 ns into reads of ID, THRESHOLD and NCO_FREQ)
fail on release 1.0's RTL and pass on main, and the sign-off faults check
plants both faults again (`tests/faults/overflow_unseen_while_aligned.patch`,
`tests/faults/read_data_cleared_by_reset.patch`). Run 22
(`runs/run22_mended_rtl.rst`) laid out the mended RTL with main's flow
(`make signoff SIGNOFF_ARGS=--record` in a clean clone of c6c0f51 with an
empty build folder): it routed with no DRC and stopped at the final
stage's clock window ECO, with the core window at 106.5 ps against the
ECO's 78 ps target (129.5 ps before it, on the flow's extraction). Read by
hand on that routed block, setup missed by 39.9 ps at SS on scan-enable
paths and 90 pins were over the 320 ps transition limit, on two
scan-enable nets and two scan hops. The tree had read 69.7 ps on the
placement estimate but 106.2 ps on the global route, so d90b606 repairs
the window on the global route's wires in a session of its own before the
repairs of the data paths, repairs transition once more after the hold
repair, and makes the route gate judge window and transition on those
wires. Run 23 (`runs/run23_route_window.rst`) runs that route stage, with
999a883's setup and hold repairs after the second transition repair, and
everything after it on run 22's placed tree in the same clone: its route
gate passed (core window 68.4 ps, worst transition 223.1 ps, setup
+0.2 ps and hold +8.5 ps at FF, all on the global route's wires; run 22:
125.9 ps, 389.5 ps, +0.2 ps, +9.7 ps), and was in detailed routing when
the machine was replaced with its clone and build folder. Run 24
(`runs/run24_rebuild_mended_rtl.rst`) is `make signoff SIGNOFF_ARGS=--record`
in a clean clone of 835b8d2 with an empty build folder: every stage to the
route gate gave run 23's figures again (tree and route window sessions,
repair counts, all twelve gate lines), in 2 hours 2 minutes from synthesis
to the gate. Its detailed routing went from 42,861 violations after the
0th iteration to 2 after the 12th (M3 spacing between one net of the
first divider and the VSS pads of a power-grid via stack) and to 0 in the
16th, in 2 hours 16 minutes at a peak of 41.7 GB. On the flow's
extraction the core window read 77.5 ps (under the clock ECO's 78 ps
target, no swap) and the core mean 346.7 ps. Sign-off's slack run then
missed setup by 29.6 ps at SS on a divider path and hold by 3.0 ps at FF,
and the final stage stopped in its func hold swap step, which measured
from its own input and so missed the shift step's gains on the same
paths. 076fda3 mends that step and adds a setup swap step (faster
threshold variants of the same footprint, hold kept); its final-stage
steps were run by hand on run 24's databases (record, section 4), and
`make signoff SIGNOFF_AFTER= SIGNOFF_ARGS=--record THREADS=14` at 076fda3
then judged that block: slack passed in both modes at every corner
(setup +9.0 ps at SS, hold +2.0 ps at FF, both modes), and so did
placement, size, structure, grid, design, bench, crossings, coverage,
macros, lvs, electrical, parasitics, corners, exceptions, clocks,
constrained, sdc, equiv, power, routing, rtl, drc, gatesim (24 items),
mutants, goals and lock; ir failed on VSS at 2.016% against the 2% limit
(14.1 mV at a core clock buffer at 193.8, 91.3 um; VDD 1.63%); faults
passed 6 of 6. The verdict was `SIGNOFF FAIL ashtabula (not signed off):
28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels,
record`, and the own checks were still running at this commit.
The mended RTL's layout is therefore not signed off at this commit, and
the table below is release 1.0's.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, func | no negative slack | +7.8 ps at SS (estimate) | run 13, `signoff` slack |
| Hold, func | no negative slack | +2.5 ps at FF (estimate) | run 13, `signoff` slack |
| Setup, shift | no negative slack | +843.5 ps at SS (estimate) | run 13, `signoff` slack |
| Hold, shift | no negative slack | +2.5 ps at FF (estimate), +6.7 ps at TT, +9.7 ps at SS (estimate) | run 13, `signoff` slack |
| Core clock insertion | 335-365 ps mean at SS | 349.0 ps | run 13, clock report on extracted parasitics |
| Core clock window | 80 ps | 72.3 ps at SS, 59.3 ps at FF (98.5 and 67.9 ps in run 11) | run 13, clock report on sign-off's extraction |
| Port registers | within 30 ps of the mean | core 27.7 ps, lanes 4.8 to 16.7 ps at SS | run 13, clock report |
| Lane clock insertion | 335-365 ps mean at SS | 347.6, 347.5, 342.3, 349.0 ps (lanes 0 to 3) | run 13, clock report |
| Clock slew | 60 ps at TT (`signoff`) | worst 29.3 ps, no register clock pin over | run 13, `signoff` clocks |
| Data slew | 0.32 ns at SS | worst 0.2823 ns, no pin over | run 13, `signoff` electrical |
| Gray-bus bounds | 600 ps, 250 ps skew | longest bit 326.5 ps, largest skew 212.9 ps, both corners | run 13, Gray-bus table |
| Static IR drop | 2% per rail, 50 um bump feed points | VDD 1.56% (10.9 mV, estimate), VSS 1.94% (13.6 mV, estimate) | run 13, `signoff` ir |
| Power | | 67.1 mW on the workload at 0.9042 ns (estimate) | run 13, `signoff` power |
| Routing, DRC, LVS | clean | pass (ASAP7 has no antenna rules) | run 13 |
| Equivalence, final to synthesized | proved | pass | run 13 |
| RTL against the final netlist | match | pass | run 13, `signoff` rtl |
| Gate-level simulation | bench passes | pass | run 13 |
| Crossings | every crossing has a scheme and its structure | pass | run 13, `signoff` crossings |
| Scan chains | 8, within 10% | 8 chains of 2,220 to 2,222 flops, reordered by clock leaf after the tree; shift simulation passes on the routed netlist | run 13 |
| Coverage | 90% of lines and branches | 100% of lines and branches | run 13 |
| Mutants | 85% of all, 70% of control | 93.3% of all (28 of 30), 90% of control (18 of 20) | run 15b (6d75e9a), `signoff` mutants; the same in runs 14 and 15a |
| Project faults (review finding R15 and three more) | each caught by the check it names | 4 of 4 caught: release on data arrival and a release one cycle late (bench restart run), APB wait flag without reset (`make four-state`), period index bit 12 stuck (`make long-window`) | run 15b (6d75e9a), `signoff` faults |
| Long window (review finding R9) | a window over 65,536 samples, each report field against the model | delays of 65,562 and 65,582, all 16 reports equal in every field | run 14, `make long-window` |
| Restarts | equal frame-pulse latency, lane latency at most 70.53 ns | six restarts at 77 core cycles each, lane latency at most 51.011 ns, on RTL and the final netlist; the bench requires exactly 77 cycles since run 15 | run 13, restart table; run 15b, bench |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | every view built and read back | run 13, `make handoff` |
| Die area | at most 48,170 um2 (locked goal) | 48,169 um2 (432.989 x 111.247 um) | run 13, `signoff` goals |
| Cells | about 50,000 | 89,355 synthesized by the command's count (102,769 placed with the tree, repair, ECO and taps) | run 13; open against the requirement |
| Hold buffers | | 5,751 (5,636 in run 11, 16,477 in run 10) | run 13, `make hold-buffers` |
| NUM_COLUMNS | 6 to 10, nearest 50,000 cells | 6 (18 bins) | run 1 |
| Starting utilization | 54% | 54.2% | run 13, utilization |
| Final utilization | | 61.4% routed (cells, taps and macros over the core) | run 13, utilization |
| SLVT share | at most 32% of cells | 23.3% (23,923 of 102,769 cells) | run 13, utilization |
| Delay hypothesis rate | one every 9 core cycles | 9 | run 13, bench |
| Lane latency | at most 70.53 ns | 51.0 ns | run 13, bench |
| Frame-to-sample spread | 0 cycles | 0 | run 13, bench |

The figures marked as estimates rest on the SRAM macros' Liberty view, which
exists at the typical corner only and is derated by 10% in place of views at
SS and FF, and on the macro power built on that view, which feeds the static
drop, as the Ashtabula integration notes, section SRAM models, state.

Cells per unit at placement (run 5): combiner columns 8,439 to 8,569 each
(51,112 in all), lag correlator centre 11,427, pre-compensation 9,322,
repetition buffer 5,481, peak tracker 2,427, lane receivers 1,812 to 1,814
each, lane alignment 1,307, register file 1,091, report queue 759, APB slave
322, top level 1,174.

## RTL freeze

RTL freeze is declared at commit 4f1ccd1, and every run from run 5 to run
16 uses that RTL. A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit. Two changes have been made
since. The 48 spare-cell clusters of commits 0adb59d and 9612385, for the
finding that release 1.0 has no spare cells (design review, F1), add cells
with tied inputs and open outputs and change no function. Commit c6c0f51
mends the aligned overflow and the read data cleared by a core reset, for
the failing bench runs lane-fast and resets. The outline followed the
synthesized area until run 16: die 432.989 x 111.247 um (48,169 um2), core
428.922 x 106.920 um (45,860 um2), utilization 54.2% at the floorplan
(run 9). Derived again with the spares, it would grow to 48,503 um2 against
the locked die-area goal of at most 48,170 um2, so `flow/config.mk` now
gives that die and core, which the synthesized cells and macros fill to
54.6% (run 17).

## Status

Closed: RTL of every unit at full size and its freeze, reference model and
test cases, self-checking bench with 100% line and branch coverage,
constraints for the func and shift modes, the flow to a routed and streamed
block with the team's floorplan, power grid, scan, clock tree and
timing-repair hooks, `make signoff` with the project's own checks, the
sign-off record in `runs/signoff.csv`, CI, release 1.0. Run 11 closed the clock slew
(the leaf split takes the tree builder's dummy loads), the data slew (long
nets buffered after global routing), the static drop (the first row above
each macro bank gets its supply stacks; VDD 2.35% to 1.55%, maps in
`doc/pictures/drop_run10_vdd.png` and `drop_run11_vdd.png`) and cut the hold
buffers from 16,477 to 5,636 by reordering the scan chains by clock leaf.
The Gray-bus table, the restart table, the pin map and the hand-off views
(`make handoff`, also run by `make signoff`) are built and read back.
Integration notes are in `doc/integration.rst`.

Run 12, the ECO stage on run 11's routed block, closed the rest. The clock
window step swapped 20 tree buffers between threshold variants without
touching a wire (core window 98.5 to 71.5 ps at the slow corner, and
72.3 ps on the final block). The hold ECO placed 115 delay buffers from
sign-off's own slacks (27 endpoints, 66 input ports) and routed every wire
again from the global route's guides, after routing only the touched nets
had stopped with DRT-1231 in every attempt. The swap step made three lane 2
buffer words one threshold step slower. Hold then passes in both modes at
every corner (worst +2.5 ps), and setup is +7.8 ps.

Run 13, the release run, repeated all of it from a clean checkout of
6279021 inside `make`, with the ECO stage's detailed routing in 77 minutes
at a peak of 40.1 GB, and release 1.0 is declared on it (record in
`runs/run13_release.rst`).

Run 14 strengthened the bench after the release. Two new checks in the apb
run (windows cut at every cycle of a strobe slot, and rho at a low signal
level) catch two of the release run's six mutant survivors, and the
long-window run, an own check of `make signoff`, gives review finding R9
its window over 65,536 samples and catches a third. The own checks that
load both corners in one timer session (clock report, Gray-bus table) were
run again with one corner a session on run 13's block and gave the same
figures at both corners.

Run 15 gave the command's faults check four patches that it plants in a
copy of the project: release on data arrival (review finding R15) and a
release one cycle late, both caught by the restart run, an APB wait flag
without its reset, caught by the four-state reset simulation, and the
period index's bit 12 stuck at 0, caught by the long-window run. The
restart run and its phase sweep now require the pulse to first report
latency to be the planned 77 cycles, not only equal at every link start.

Open, and not a bar of the release: the mutants check passes with four
survivors. repetition_buffer.sv line 68 (period_index bit 12 stuck at 0)
needs a window past sample index 4,096, which only the long-window run
reaches, beyond the bench's time budget, so the command's check still
lists it; the project fault period_index_bit_12_stuck shows the long-window
run catching it. For register_file.sv line 217 (`!command_write` stuck at 0, read
returns), doppler_precomp.sv line 486 (stage_valid[2] inverted as the
cosine register's enable) and lane_align.sv line 142 (the reset term of the
buffer error event stuck at 1) no legal stimulus was found that reaches an
output; the reasoning is in run 14's record, and it is not a proof. In
release 1.0 the shift sessions of the flow chose their own input reference,
so the lane and scan inputs reached the ECO with up to 28 ps of hold to
mend; main now times each input from the worst reference that sign-off can
choose (run 17), which no routed block has confirmed yet. The cell count stays above the required
50,000, though the command's size check passes, so it is listed here only.
Sign-off's clock_skew figure reads 94.1 ps; it is a figure of the command,
not held to a limit, and the project holds the specification's 80 ps as the
spread of the sinks' arrivals (own clock report). The bench's twelve runs
take about 72 s in all (run 22's function checks; 53 to 59 s for the
eleven of release 1.0) against the command's advice of 40 s (its bench
check passes with a note): a profile of the workload run put 84.5% of the
simulator's instructions in the design's own logic, clock-gate latch models
included, and 0.35% in the bench, and no run waits past its last check
beyond 100 cycles (run 15's record, section 3). Four-state reset coverage
by a project fault is only the APB ready output; the four-state
simulation's own demonstration covers the report valid output.
`signoff/pending` is empty.

Open for release 1.1 (deferred behind the RTL mend), from runs 17 to 24:

- The release run. Run 21 ended without a verdict (machine replaced during
  detailed routing). A release run gives in its record the flow's time and
  peak memory, the hold buffers by class (`make hold-buffers`), the worst
  paths (`make worst-paths`, an own check of `make signoff`), the database
  checksums and sign-off's clock_skew figure taken apart with the 1.1
  block's numbers (the integration notes, section 3, have it for run 19's
  block: 115.2 ps, the shift mode's one test clock across all trees at SS,
  with the lockup latches read at their falling edge).
- Core clock window. The tree stage's window session works on the
  placement estimate, which read run 22's tree at 69.7 ps where the global
  route read 106.2 ps and extraction 129.5 ps; the clock ECO after
  detailed routing then stopped at 106.5 ps, its setup guard refusing
  every cell above the late sinks. The route stage's window session of
  d90b606 took run 23's tree from 118.1 to 62.4 ps on the global route's
  wires, and its route gate read 68.4 ps; the window on extracted wires
  is not yet known. Run 19's ECO reached 75.9 ps from 114.5 ps.
- Transition and scan enable: run 22's route stage left two scan hops over
  the 320 ps limit on the global route's wires, and two scan-enable nets
  read 1.25 to 1.35 times their global-route slew extracted (350 to
  366 ps), which cost the scan-enable paths 40 ps of setup. d90b606 and
  999a883 add a second transition repair at a 30% margin and a route gate
  check; run 23's route gate read every pin at 223.1 ps or less on the
  global route's wires, and its extracted figures are not yet known.
- Core clock mean: the clock ECO's mean step (225366e) has run on run 19's
  block only (368.7 to 358.0 ps); it has not run inside a flow.
- Clock-path transition: the route stage aims at 62.4 ps (22% under the
  80 ps limit, from run 18's worst ratio of extracted to global-route slew);
  run 20 left every clock pin at 64.6 ps or less on the global route's
  wires. On run 22's routed block, read by hand at SS with the flow's
  extraction, the timer's transition check (the SDC's 80 ps clock-path
  limit included) listed data pins only; the own clock slew check has not
  run on a 1.1 block with that aim. On run
  19's block (5% aim) three pins read 80.6 to 95.7 ps at SS, and a driver
  one threshold step faster moves such a pin by about 3% only, so the ECO
  cannot mend a miss there.
- Hold drift: the widened clock-path derate (be24aa0) is not used
  (225366e); run 19 passed hold without it, and with it the route stage's
  hold repair faced 5,192 endpoints from -63.8 ps.
- Own clock report and sign-off's latencies: the report reads every sink at
  the rising edge; sign-off reads the 21 core lockup latches at their
  falling edge, about 30 ps later at SS on run 19's block (integration
  notes, section 3). The specification's window is held on one edge.
- The flow's time: run 22 took 5 hours 18 minutes from an empty build
  folder to the clock ECO's stop (global route stage 1 h 58 min, detailed
  routing 2 h 12 min at a peak of 42.6 GB); the final stage's swaps and
  sign-off come on top. Run 24 reached the route gate in 2 hours 2 minutes
  (route stage 1 h 18 min); its detailed routing took 28 minutes for the
  0th iteration, where its memory rose from 3.5 to 37 GB, and 2 hours
  16 minutes in all at a peak of 41.7 GB.
- Static drop on VSS: run 24's block read 2.016% against the 2% limit at
  a core clock buffer (release 1.0: 1.94%); not yet worked on.
- Detailed routing's last violations: the flow has no step that mends
  violations left after detailed routing, nor stops on them before the
  final stage (sign-off's routing and DRC checks judge them). Run 24's
  last two (M3 spacing to a VSS via stack) stood from the 12th to the
  15th iteration and were cleared by the router in the 16th.
- Utilization (62.3%), SLVT share (22.5%) and hold buffers (7,622) are run
  19's; power (67.7 mW on run 19's block, sign-off's power check), drop,
  the worst-path excerpts of the release and its database checksums wait
  for the release run.

## Use

The tools the project needs are `signoff` (the project's sign-off command),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, jq and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model self-check, sign-off lock, design, bench, coverage and mutants, four-state reset simulation, the flow through global placement with its checks, and early sign-off on the placed block |
| `make bench` | sign-off function checks alone |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement |
| `make cts route final` | clock tree, routing, fill, the ECO stage (clock window swaps, then swaps of cells of the same footprint for the last hold misses in shift and func, with no cell added and no wire changed; `FLOW_ECO=0` leaves it out) and GDS |
| `make signoff` | the flow to GDS, `signoff run` with every check in both modes, and the project's own checks (four-state reset, long-window run, scan shift, Gray-bus table, restart table, clock report, clock-tree slew against the SDCs' limit, utilization and SLVT share, spare cells, hand-off views, worst paths), with a drop map of each rail; summary in `build/signoff/summary.txt`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_AFTER=` skips the flow |
| `signoff run signoff/ashtabula.toml --release --out build/signoff/release` | the release bars on the built block, nothing open; a run of its own, since the command takes `--record` and `--release` only apart |
| `make handoff` | hand-off views in `build/handoff` from the routed block and sign-off's parasitics, each read back |
| `make long-window` | the bench's long-window run on the RTL (a window of 65,600 samples); `make long-window-demo` must see it fail on a mutated RTL copy |
| `make hold-buffers` | hold buffers of the routed block by what they feed |
| `make worst-paths` | the worst setup and hold path of each mode and corner from a sign-off run's path reports (`WORST_PATHS_DIR`, default `build/signoff/ashtabula`); `make worst-paths-demo` must see it refuse cut reports |
| `make pin-map` | the pin table by edge of the routed block |
| `make spares` | spare cells by kind and region, their reach, ties and attributes (`CHECK_DB=` a placed database, default the final one) |
| `make placed-picture` | `doc/pictures/placed.png` from the placed database, spare clusters marked |
| `make hold-slacks` | hold slack of each endpoint per mode and corner on a chosen database and parasitics source (`HOLD_SLACKS_DB`, `HOLD_SLACKS_PARASITICS`) |
| `make hold-drift` | the drift between two hold-slack dumps, or a dump and sign-off's output, by endpoint class (`HOLD_DRIFT_FROM`, `HOLD_DRIFT_TO`) |

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/design_review.rst`, `doc/integration.rst`; runs: `runs/runs.rst`.
