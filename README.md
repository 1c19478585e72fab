# Ashtabula

Ashtabula is one PRACH detector slice of a satellite gNB payload processor.
It takes the PRACH-band samples of 16 beams on four 1.2288 Gb/s lanes,
removes each beam's predicted Doppler, keeps the last four 256-sample
repetitions of every beam in eight 256x128 SRAM macros, correlates every
sample with the samples one, two and three repetitions back, searches each
delay hypothesis over 18 Doppler bins in six combiner columns every 9 core
cycles, and reports each beam's peak delay and bin over a 64-bit valid/ready
port. It is one flat block in ASAP7 at a 1105.92 MHz core clock.

![Placed block](doc/pictures/placed.png)

The block is not signed off. Figures below are from commit 61f6652 (run 7, the
run 5 block with the scan stitching fix) unless the row says otherwise.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 1105.92 MHz (0.9042 ns) | placed WNS -7.8 ps, TNS -14.4 ps at SS, func | run 7, `make place-check` |
| Placed worst slack | no worse than -45 ps | -7.8 ps | run 7 |
| Hold at placement | positive | +9.8 ps | run 7 |
| Clock tree (trial) | core 335-365 ps mean | 376.8 ps; setup -0.3 ps, hold -68.9 ps after repair | run 6 |
| Scan chains | 8, within 10% | 8 chains of 2,211 to 2,212 flops shift every bit | run 7, `make scan-shift` |
| Cells | about 50,000 | 89,977 synthesized (91,708 placed, taps aside) | run 5 synthesis; open |
| NUM_COLUMNS | 6 to 10, nearest 50,000 cells | 6 (18 bins) | run 1 |
| Starting utilization | 54% | 54.1% (58.2% after scan swap, taps and placement) | run 5 |
| SLVT share | at most 32% of cells | 21.5% placed | run 5 |
| Delay hypothesis rate | one every 9 core cycles | 9.000 | bench workload |
| Lane latency | at most 70.53 ns | 66.3 ns | bench restart |
| Frame-to-sample spread | 0 cycles | 0 | bench restart |
| Clock insertion and skew | 335-365 ps, 80 ps window | not yet measured on a routed block (see the trial tree) | open |
| Gray-bus bounds | 600 ps, 250 ps skew | not yet measured on extracted parasitics | open |
| Static IR drop | 2% per rail | not yet run | open |

Cells per unit at placement (run 5): combiner columns 8,439 to 8,569 each
(51,112 in all), lag correlator centre 11,427, pre-compensation 9,322,
repetition buffer 5,481, peak tracker 2,427, lane receivers 1,812 to 1,814
each, lane alignment 1,307, register file 1,091, report queue 759, APB slave
322, top level 1,174.

## Status

Closed: RTL of every unit at full size, reference model and test cases,
self-checking bench (eleven runs, all passing), constraints for the func and
shift modes, the flow through global placement with the team's floorplan,
power grid and scan hooks, placed timing within the -45 ps bar, CI.

Open: the cell count above the required 50,000; clock tree, routing, GDS and
the whole sign-off run (the clock tree stage has been run once on an earlier
placement only); the Gray-bus table, the clock report, power and IR drop on
a routed block; RTL freeze and coverage. Each miss stands in `tb/pending` or
`signoff/pending`.

## Use

The tools the project needs are `signoff` (the project's sign-off command),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model self-check, sign-off lock, design, bench and mutants, four-state reset simulation, the flow through global placement with its checks, and early sign-off on the placed block |
| `make bench` | sign-off function checks alone |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement |
| `make cts route final` | later stages |

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/design_review.rst`; runs: `runs/runs.rst`.
