# Ashtabula

Ashtabula is one PRACH detector slice of a satellite gNB payload processor.
It takes the PRACH-band samples of 16 beams on four 1.2288 Gb/s lanes,
removes each beam's predicted Doppler, keeps the last four 256-sample
repetitions of every beam in eight 256x128 SRAM macros, correlates every
sample with the samples one, two and three repetitions back, searches each
delay hypothesis over 18 Doppler bins in six combiner columns every 9 core
cycles, and reports each beam's peak delay and bin over a 64-bit valid/ready
port. It is one flat block in ASAP7 at a 1105.92 MHz core clock.

![Routed block of run 11, M2 to M9](doc/pictures/routed.png)

The block is not signed off. `make signoff SIGNOFF_AFTER= SIGNOFF_ARGS=--record`
last ran in the working tree on the routed block of run 11, whose flow ran
on the inputs of commit 2cbeb50 (synthesis reused from run 10 by its content
stamp, every later stage run again, the final stage without any ECO).
`signoff run` gave SIGNOFF FAIL with 24 checks passing: slack is open (hold
in both modes), and ir, clocks and electrical failed only on stale pending
rows, since removed. Run 12 is the flow's new ECO stage (commits 398211d to
4c5f02a) on that routed block. Its clock window step closed the core clock's
window (98.5 to 71.5 ps at the slow corner on sign-off's extraction); its
hold step, with every wire routed again, is not finished, and run 12 has no
full `signoff run` yet. Figures are from run 11 unless the row says
otherwise; the last full run from a clean checkout is run 9 (commit
8086f5e).

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, func | no negative slack | +8.9 ps at SS | run 11, `signoff` slack |
| Hold, func | no negative slack | -4.0 ps at FF on 4 endpoints (-3.9 ps on 3 after the clock ECO) | run 11 and run 12, `signoff` slack; open |
| Setup, shift | no negative slack | +843.5 ps at SS | run 11, `signoff` slack |
| Hold, shift | no negative slack | -22.2 ps at SS on 615 endpoints, -27.5 ps at TT, -27.4 ps at FF (lane 0 and 3 inputs, scan_in[5]) | run 11, `signoff` slack; open |
| Core clock insertion | 335-365 ps mean at SS | 348.9 ps | run 11, clock report on extracted parasitics |
| Core clock window | 80 ps | 71.5 ps at SS, 58.5 ps at FF (98.5 and 67.9 ps in run 11) | run 12 after the clock ECO, clock report on sign-off's extraction |
| Port registers | within 30 ps of the mean | core 27.3 ps, lanes 4.8 to 17.3 ps at SS | run 11, clock report |
| Lane clock insertion | 335-365 ps mean at SS | 347.4, 347.1, 342.3, 349.4 ps (lanes 0 to 3) | run 11, clock report |
| Clock slew | 60 ps at TT (`signoff`) | no register clock pin over | run 11, `signoff` clocks |
| Data slew | 0.32 ns at SS | no pin over | run 11, `signoff` electrical |
| Gray-bus bounds | 600 ps, 250 ps skew | longest bit 327.4 ps, largest skew 213.4 ps, both corners | run 11, Gray-bus table |
| Static IR drop | 2% per rail, 50 um bump feed points | VDD 1.55% (10.9 mV), VSS 1.94% (13.6 mV) | run 11, `signoff` ir |
| Power | | 67.1 mW on the workload at 0.9042 ns | run 11, `signoff` power |
| Routing, DRC, LVS | clean | pass (ASAP7 has no antenna rules) | run 11 |
| Equivalence, final to synthesized | proved | pass | run 11 |
| RTL against the final netlist | match | pass | run 11, `signoff` rtl |
| Gate-level simulation | bench passes | pass | run 11 |
| Crossings | every crossing has a scheme and its structure | pass | run 11, `signoff` crossings |
| Scan chains | 8, within 10% | 8 chains of 2,220 to 2,222 flops, reordered by clock leaf after the tree; shift simulation passes on the routed netlist | run 11 |
| Coverage | 90% of lines and branches | pass | run 11 |
| Mutants | 85% of all, 70% of control | 90% of all, 85% of control | run 11 |
| Restarts | equal frame-pulse latency, lane latency at most 70.53 ns | six restarts at 77 core cycles each, lane latency at most 51.011 ns, on RTL and the final netlist | run 11, restart table |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | every view built and read back | run 11, `make handoff` |
| Die area | at most 48,170 um2 (locked goal) | 48,169 um2 (432.989 x 111.247 um) | run 11, `signoff` goals |
| Cells | about 50,000 | 89,355 synthesized by the command's count (102,273 placed with the tree, repair and taps) | run 11; open against the requirement |
| Hold buffers | | 5,636 (16,477 in run 10) | run 11, `make hold-buffers` |
| NUM_COLUMNS | 6 to 10, nearest 50,000 cells | 6 (18 bins) | run 1 |
| Starting utilization | 54% | 54.2% | run 9, utilization |
| Final utilization | | 61.4% routed (cells, taps and macros over the core) | run 11, utilization |
| SLVT share | at most 32% of cells | 23.3% (23,911 of 102,654 cells) | run 11, utilization |
| Delay hypothesis rate | one every 9 core cycles | 9 | run 11, bench |
| Lane latency | at most 70.53 ns | 51.0 ns | run 11, bench |
| Frame-to-sample spread | 0 cycles | 0 | run 11, bench |

Cells per unit at placement (run 5): combiner columns 8,439 to 8,569 each
(51,112 in all), lag correlator centre 11,427, pre-compensation 9,322,
repetition buffer 5,481, peak tracker 2,427, lane receivers 1,812 to 1,814
each, lane alignment 1,307, register file 1,091, report queue 759, APB slave
322, top level 1,174.

## RTL freeze

RTL freeze is declared at commit 4f1ccd1, the last change to `rtl/`; every
run from run 5 on uses that RTL. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit. The outline
follows the synthesized area, which changed with run 9's synthesis: die
432.989 x 111.247 um (48,169 um2), core 428.922 x 106.920 um (45,860 um2),
utilization 54.2% at the floorplan (run 9). The die area is now also a
locked goal of at most 48,170 um2.

## Status

Closed: RTL of every unit at full size and its freeze, reference model and
test cases, self-checking bench with 100% line and branch coverage,
constraints for the func and shift modes, the flow to a routed and streamed
block with the team's floorplan, power grid, scan, clock tree and
timing-repair hooks, `make signoff` with the project's own checks, the
sign-off record in `runs/signoff.csv`, CI. Run 11 closed the clock slew
(the leaf split takes the tree builder's dummy loads), the data slew (long
nets buffered after global routing), the static drop (the first row above
each macro bank gets its supply stacks; VDD 2.35% to 1.55%, maps in
`doc/pictures/drop_run10_vdd.png` and `drop_run11_vdd.png`) and cut the hold
buffers from 16,477 to 5,636 by reordering the scan chains by clock leaf.
The Gray-bus table, the restart table, the pin map and the hand-off views
(`make handoff`, also run by `make signoff`) are built and read back.
Integration notes are in `doc/integration.rst`.

Run 12 (the ECO stage on run 11's routed block) closed the core clock's
window by swapping 20 tree buffers between threshold variants, without
touching a wire: 71.5 ps at the slow corner against 80, on sign-off's
extraction, with setup unchanged at +8.9 ps.

Open, in `signoff/pending` with its figure: hold in both modes (after the
clock ECO, func -3.9 ps at FF on 3 endpoints; shift -27.9 ps on the lane 0
and lane 3 data inputs and scan_in[5], where sign-off's input reference sits
in another clock tree than the flow's and the path gets no common-path
credit). The hold ECO (`flow/eco/eco_hold.tcl`, part of `make final`) places
115 delay buffers from sign-off's own slacks; routing only the touched nets
stopped with DRT-1231 in each of three attempts, so it now routes every wire
again from the guides, a run that takes as long as the route stage and had
not finished when this was written. The cell count stays above the required
50,000, though the command's size check passes, so it is listed here only.
Release 1.0 is not declared: it needs a `make signoff` from a clean checkout
of the release commit with nothing open, which has not been run.

## Use

The tools the project needs are `signoff` (the project's sign-off command),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model self-check, sign-off lock, design, bench, coverage and mutants, four-state reset simulation, the flow through global placement with its checks, and early sign-off on the placed block |
| `make bench` | sign-off function checks alone |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement |
| `make cts route final` | clock tree, routing, fill, the ECO stage (clock window swaps, hold buffers with detailed routing again, swaps for the last hold misses; `FLOW_ECO=0` leaves it out) and GDS |
| `make signoff` | the flow to GDS, `signoff run` with every check in both modes, and the project's own checks (four-state reset, scan shift, Gray-bus table, restart table, clock report, clock-pin slew, utilization and SLVT share, hand-off views), with a drop map of each rail; summary in `build/signoff/summary.txt`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_AFTER=` skips the flow |
| `make handoff` | hand-off views in `build/handoff` from the routed block and sign-off's parasitics, each read back |
| `make hold-buffers` | hold buffers of the routed block by what they feed |
| `make pin-map` | the pin table by edge of the routed block |

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/design_review.rst`, `doc/integration.rst`; runs: `runs/runs.rst`.
