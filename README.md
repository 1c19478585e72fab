# Ashtabula

Ashtabula is one PRACH detector slice of a satellite gNB payload processor.
It takes the PRACH-band samples of 16 beams on four 1.2288 Gb/s lanes,
removes each beam's predicted Doppler, keeps the last four 256-sample
repetitions of every beam in eight 256x128 SRAM macros, correlates every
sample with the samples one, two and three repetitions back, searches each
delay hypothesis over 18 Doppler bins in six combiner columns every 9 core
cycles, and reports each beam's peak delay and bin over a 64-bit valid/ready
port. It is one flat block in ASAP7 at a 1105.92 MHz core clock.

![Routed block of run 28 (the mended RTL), M2 to M9](doc/pictures/routed.png)

## Status

Release 1.1 is the layout of run 28, the mended RTL built from an empty
build folder in a clean clone of commit 836d72b. `make final` and then
`make signoff` with its record step gave `SIGNOFF PASS ashtabula: 29
passed; not applicable: frozen, antenna, rebuilt, levels, record` in both
modes with every own check passing, and `signoff run --release` in a run
of its own gave `SIGNOFF PASS ashtabula: 30 passed; not applicable: frozen,
antenna, rebuilt, levels` (record in `runs/run28_clean_build_signoff.rst`;
sign-off record in `runs/signoff.csv`). The commits after 836d72b change
no stage input. The hand-off views are built by `make handoff`, and run
28's record lists them with their checksums. The figures below are run
28's, at commit 836d72b.

Release 1.0 (commit 6279021, run 13) carries two faults of its RTL, which
release 1.1 mends (c6c0f51) and which main's bench and the command's faults
check catch:

- A lane whose buffer filled while aligned (a lane clock running fast) was
  never reported; the block now ends the alignment with buffer_error at a
  level of 14 or more while aligned (specification, section Release).
- An APB read acknowledged just before a core reset completed with 0 and no
  PSLVERR; the held read data now has no reset (interface, section APB
  transfers).

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, func | no negative slack | +8.5 ps at SS (estimate), +146.8 ps at TT, +215.0 ps at FF | run 28, `signoff` slack |
| Hold, func | no negative slack | +2.2 ps at FF (estimate), +9.0 ps at TT, +17.5 ps at SS | run 28, `signoff` slack |
| Setup, shift | no negative slack | +4,469.2 ps at SS on register paths; +844.9 ps for the recovery of `lane1_rst_n` under its max delay | run 28, `signoff` slack |
| Hold, shift | no negative slack | +2.2 ps at FF (estimate), +9.0 ps at TT, +17.5 ps at SS | run 28, `signoff` slack |
| Core clock insertion | 335-365 ps mean at SS | 348.0 ps | run 28, clock report on sign-off's extraction |
| Core clock window | 80 ps | 77.0 ps at SS, 66.2 ps at FF | run 28, clock report |
| Port registers | within 30 ps of the mean | core 22.7 ps, lanes 3.9 to 15.1 ps at SS | run 28, clock report |
| Lane clock insertion | 335-365 ps mean at SS | 343.2, 342.0, 347.0, 347.2 ps (lanes 0 to 3) | run 28, clock report |
| Clock slew | 80 ps (SDC); 60 ps at TT (`signoff`) | 76.4 ps at SS, 67.2 ps at FF (own check); 37.1 ps at TT (`signoff` clocks) | run 28, own clock slew and `signoff` clocks |
| Data slew | 0.32 ns at SS | worst 0.2374 ns, no pin over | run 28, `signoff` electrical |
| Gray-bus bounds | 600 ps, 250 ps skew | longest bit 256.1 ps, largest skew 116.2 ps | run 28, Gray-bus table |
| Static IR drop | 2% per rail, 50 um bump feed points | VDD 1.46% (10.2 mV, estimate), VSS 1.79% (12.5 mV, estimate) | run 28, `signoff` ir |
| Power | | 68.8 mW on the workload (estimate) | run 28, `signoff` power |
| Routing, DRC, LVS | clean | pass (ASAP7 has no antenna rules) | run 28, `signoff` routing, drc, lvs |
| Equivalence, final to synthesized | proved | pass | run 28, `signoff` equiv |
| RTL against the final netlist | match | pass | run 28, `signoff` rtl |
| Gate-level simulation | bench passes | 24 of 24 | run 28, `signoff` gatesim |
| Crossings | every crossing has a scheme and its structure | pass | run 28, `signoff` crossings |
| Scan chains | 8, within 10% | 8 chains of 2,244 to 2,248 flops; shift simulation passes on the routed netlist | run 28, scan shift |
| Coverage | 90% of lines and branches | 100% of lines and branches | run 28, `signoff` coverage |
| Mutants | 85% of all, 70% of control | 93.3% of all (28 of 30), 90% of control (18 of 20) | run 28, `signoff` mutants |
| Project faults | each caught by the check it names | 7 of 7 | run 28, `signoff` faults |
| Long window (review finding R9) | a window over 65,536 samples, each report field against the model | pass | run 28, `make long-window` |
| Restarts | equal frame-pulse latency, lane latency at most 70.53 ns | 77 core cycles at every restart, lane latency at most 51.011 ns, on RTL and the final netlist | run 28, restart table |
| Four-state reset | no control output unknown after reset | pass | run 28, `make four-state` |
| Spare cells | 48 clusters, fixed before the tree (design review, F1) | pass | run 28, `make spares` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | pass | run 28, `make handoff` |
| Die area | at most 48,170 um2 (locked goal) | 48,169 um2 (432.989 x 111.247 um) | `flow/config.mk`; run 28, `signoff` goals |
| Cells | about 50,000 | 91,259 synthesized by the command's count (106,612 placed with the spares, tree, repair and taps) | run 28, `signoff` size; open against the requirement |
| Hold buffers | | 7,077, none after detailed routing | run 28, `make hold-buffers` |
| NUM_COLUMNS | 6 to 10, nearest 50,000 cells | 6 (18 bins) | run 1 |
| Starting utilization | 54% | 54.6% | run 28, utilization |
| Final utilization | | 62.3% routed | run 28, utilization |
| SLVT share | at most 32% of cells | 22.5% (23,943 of 106,612 cells) | run 28, utilization |
| Delay hypothesis rate | one every 9 core cycles | 9 | run 28, bench |
| Lane latency | at most 70.53 ns | 51.0 ns | run 28, bench |
| Frame-to-sample spread | 0 cycles | 0 | run 28, bench |

The figures marked as estimates rest on the SRAM macros' Liberty view, which
exists at the typical corner only and is derated by 10% in place of views at
SS and FF, and on the macro power built on that view, which feeds the static
drop, as the Ashtabula integration notes, section SRAM models, state.

The final stage after detailed routing (`make final`) adds no cell and
routes no signal: M7 supply straps in the tracks that routing left free
(`flow/eco/eco_supply_m7.py`), the clock window and mean ECO
(`flow/eco/eco_clock.tcl`), hold swaps in shift and func and setup swaps
at SS, each to a master of the same footprint
(`flow/eco/eco_hold_swap.tcl`, `flow/eco/eco_setup_swap.tcl`). Release
1.0's hold ECO, which placed delay buffers after detailed routing and routed
again, is kept in `flow/eco/retired/eco_hold.tcl`, outside the build and
CI; it runs at commit 6279021.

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

## Closed

RTL of every unit at full size and its freeze (below), the reference model
and test cases, the self-checking bench with 100% line and branch coverage,
constraints for the func and shift modes, the flow from synthesis to the
GDS with the team's floorplan, power grid, scan, clock tree, repair hooks
and final-stage steps, `make signoff` with the project's own checks, the
sign-off record in `runs/signoff.csv`, CI, release 1.0 (signed off, with
the two faults above), the mend of both faults with their bench runs and
project faults (c6c0f51, 0b6433d), release 1.1, the mended RTL's block
signed off from a clean checkout with every own check, a static drop
under 2% on both rails and its hand-off views (run 28 at 836d72b, with
the M7 straps of c8d0669), and case table (8cb739d), which shows any entry of the NCO's quarter-wave
table one step up or down in a report: the bench run zero-table fails on
the entry 152 fault of `rtl/doppler_precomp.sv` line 365 (26320 for
26319), the project fault quarter_sine_entry_152_up plants it, and every
bench run passes on the RTL in the CI-style run of 8cb739d.

## Open

- Flow time: `make final` took 5 h 10 min on 8 threads in run 28 from an
  empty build folder, with detailed routing 2 h 21 min at a peak of
  42.6 GB, and `make signoff` 56 min on 14 threads. Stages have taken up
  to 2.3 times as long on other machines of the same kind (run 27's
  record).
- The cell count stays above the required 50,000, though the command's
  size check passes.
- Mutants: the check passes with four survivors (run 28's sign-off lists
  them; they are release 1.0's four, the last at a line moved by the
  mend). repetition_buffer.sv line 68 (period_index bit 12 stuck at 0)
  needs a window past sample index 4,096, which only the long-window run
  reaches, beyond the bench's time budget; the project fault
  period_index_bit_12_stuck shows the long-window run catching it. For
  register_file.sv line 217 (`!command_write` stuck at 0, read returns),
  doppler_precomp.sv line 486 (stage_valid[2] inverted as the cosine
  register's enable) and lane_align.sv line 145 (the reset term of the
  buffer error event stuck at 1) no legal stimulus was found that reaches
  an output; the reasoning is in run 14's record, and it is not a proof.
- The bench's runs took 53 s in all in run 28's sign-off, against the
  command's advice of 40 s (its bench check passes with a note). The
  figure moves with the machine and the load beside it (127 s in the
  CI-style run of 8cb739d on another machine); run 15's record has a
  profile of the runs as they were then.
- Four-state reset coverage by a project fault is only the APB ready
  output; the four-state simulation's own demonstration covers the report
  valid output.
- Sign-off's clock_skew figure is the command's, not held to a limit; it
  reads the lockup latches at their falling edge and spans the shift
  mode's one test clock across all trees (integration notes, section 3).
  The project holds the specification's 80 ps as the spread of the sinks'
  arrivals at the rising edge (own clock report).
- The flow has no step that mends violations left after detailed routing;
  sign-off's routing and DRC checks judge them.
- `signoff/pending` is empty.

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
| `make cts route final` | clock tree, routing, fill, then the final stage (M7 supply straps in the tracks that routing left free, clock window and mean swaps, swaps of cells of the same footprint for the last hold misses in shift and func and the last setup misses at SS, with no cell added and no signal wire changed; `FLOW_ECO=0` leaves it out) and GDS |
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
