=============================
Ashtabula integration notes
=============================

Release 1.1 of the block is the layout of run 28. Run 28 built it from an
empty build folder in a clean checkout of commit 836d72b, the flow to the GDS
with its final stage, and ``make signoff`` gave SIGNOFF PASS in both modes
with every one of the project's own checks passing. ``signoff run
--release`` then passed in a run of its own, with the locked limits and the
record compared. The commits after 836d72b that hold the release's records
change no input of any stage. Release 1.1 mends two faults of release 1.0
(commit 6279021), a full lane buffer that went unreported while aligned and
an APB read raced by a core reset, as the Ashtabula specification, section
Release, and the Ashtabula interface, section APB transfers, describe. The
figures in these notes are from run 28 unless a table says otherwise.


1. Block
========

Ashtabula is one PRACH detector slice of the satellite gNB payload processor.
It takes the samples of 16 beams from the SerDes PCS on four lanes, removes
each beam's predicted Doppler shift, searches every delay hypothesis over 18
Doppler bins and reports the peak of each beam on a 64-bit valid/ready port.
Software sets it up over APB3. It is one flat block in ASAP7 at a core clock
of 1105.92 MHz, with eight 256x128 SRAM macros and one 128x64 SRAM macro. The
outline is frozen at a die of 432.989 by 111.247 um (48,169 um2), a 4:1 strip
that stands between the SerDes PCS to the north and the uplink baseband to the
south. The core is 428.922 by 106.920 um, with its lower left corner at
(2.052, 2.160) um. Signals route on M2 to M7, so M7 is the top signal layer.
M8 and M9 carry only the supply mesh, and the supply pins are on M9. Run 28
placed 106,612 standard cells, tap cells not counted, and routed 5,755 um of
signal wire on M7 and none on M8 or M9. Every buffer is placed before
detailed routing. After it the final stage adds no buffer and changes no
signal wire. It adds the M7 supply straps of section 9 and gives some cells
another master of the same footprint (18 cells in run 28).


2. Pin map
==========

Every signal pin is a rectangle on the die edge, on M5 at the north and south
edges and on M4 at the west end. The east end has no pin. The lane groups are
centred at x = (2N+1)W/8 for lane N, where W is the die width, with each lane's
clock in the middle of its group. The report, frame-pulse and core group is
centred on the south edge with core_clk in its middle. APB takes the upper half
of the west end and the test ports the lower half.

The signal pins are given in the following table, by edge and then from the
low end of each edge. Coordinates are the centres of the pin shapes, in um from
the die's lower left corner. Where a bus has one row, its bits stand in index
order on one line at the pitch given, and the first coordinate is that of its
lowest bit. A bus that is split by another pin has a row for each part.

=====  =================  =========  =====  ==================  ================  ==========  =============
Edge   Port               Direction  Layer  x (um)              y (um)            Pitch (um)  Shape (um)
=====  =================  =========  =====  ==================  ================  ==========  =============
north  lane0_ctrl         input      M5     47.580              111.151                       0.024 x 0.192
north  lane0_data[15:0]   input      M5     47.964 to 53.724    111.151           0.384       0.024 x 0.192
north  lane0_clk          input      M5     54.108              111.151                       0.024 x 0.192
north  lane0_data[31:16]  input      M5     54.492 to 60.252    111.151           0.384       0.024 x 0.192
north  lane0_rst_n        input      M5     60.636              111.151                       0.024 x 0.192
north  lane1_ctrl         input      M5     155.820             111.151                       0.024 x 0.192
north  lane1_data[15:0]   input      M5     156.204 to 161.964  111.151           0.384       0.024 x 0.192
north  lane1_clk          input      M5     162.348             111.151                       0.024 x 0.192
north  lane1_data[31:16]  input      M5     162.732 to 168.492  111.151           0.384       0.024 x 0.192
north  lane1_rst_n        input      M5     168.876             111.151                       0.024 x 0.192
north  lane2_ctrl         input      M5     264.108             111.151                       0.024 x 0.192
north  lane2_data[15:0]   input      M5     264.492 to 270.252  111.151           0.384       0.024 x 0.192
north  lane2_clk          input      M5     270.636             111.151                       0.024 x 0.192
north  lane2_data[31:16]  input      M5     271.020 to 276.780  111.151           0.384       0.024 x 0.192
north  lane2_rst_n        input      M5     277.164             111.151                       0.024 x 0.192
north  lane3_ctrl         input      M5     372.348             111.151                       0.024 x 0.192
north  lane3_data[15:0]   input      M5     372.732 to 378.492  111.151           0.384       0.024 x 0.192
north  lane3_clk          input      M5     378.876             111.151                       0.024 x 0.192
north  lane3_data[31:16]  input      M5     379.260 to 385.020  111.151           0.384       0.024 x 0.192
north  lane3_rst_n        input      M5     385.404             111.151                       0.024 x 0.192
south  core_rst_n         input      M5     203.436             0.096                         0.024 x 0.192
south  frame_pulse        input      M5     203.820             0.096                         0.024 x 0.192
south  rpt_data[31:0]     output     M5     204.204 to 216.108  0.096             0.384       0.024 x 0.192
south  core_clk           input      M5     216.492             0.096                         0.024 x 0.192
south  rpt_data[63:32]    output     M5     216.876 to 228.780  0.096             0.384       0.024 x 0.192
south  rpt_ready          input      M5     229.164             0.096                         0.024 x 0.192
south  rpt_valid          output     M5     229.548             0.096                         0.024 x 0.192
west   scan_en            input      M4     0.096               25.500                        0.192 x 0.024
west   scan_in[7:0]       input      M4     0.096               25.788 to 29.820  0.576       0.192 x 0.024
west   scan_out[7:0]      output     M4     0.096               26.076 to 30.108  0.576       0.192 x 0.024
west   apb_paddr[11:0]    input      M4     0.096               57.180 to 60.348  0.288       0.192 x 0.024
west   apb_penable        input      M4     0.096               60.636                        0.192 x 0.024
west   apb_prdata[27:0]   output     M4     0.096               60.924 to 68.700  0.288       0.192 x 0.024
west   apb_clk            input      M4     0.096               68.988                        0.192 x 0.024
west   apb_prdata[31:28]  output     M4     0.096               69.276 to 70.140  0.288       0.192 x 0.024
west   apb_pready         output     M4     0.096               70.428                        0.192 x 0.024
west   apb_psel           input      M4     0.096               70.716                        0.192 x 0.024
west   apb_pslverr        output     M4     0.096               71.004                        0.192 x 0.024
west   apb_pwdata[31:0]   input      M4     0.096               71.292 to 80.220  0.288       0.192 x 0.024
west   apb_pwrite         input      M4     0.096               80.508                        0.192 x 0.024
west   apb_rst_n          input      M4     0.096               80.796                        0.192 x 0.024
=====  =================  =========  =====  ==================  ================  ==========  =============

The supply pins are the M9 straps of the mesh, given in the following table.
Each rail has its own straps, and the straps of the two rails alternate across
the block.

===  =====  ======  ==========  ==================  ==================  ==========
Net  Layer  Shapes  Width (um)  Extent (um)         Centres (um)        Pitch (um)
===  =====  ======  ==========  ==================  ==================  ==========
VDD  M9     69      2.000       y 2.151 to 109.089  x 6.552 to 428.152  6.200
VSS  M9     69      2.000       y 2.151 to 109.089  x 3.552 to 425.152  6.200
===  =====  ======  ==========  ==================  ==================  ==========

Both tables are the output of ``make pin-map``, which runs
``scripts/pin_map.tcl`` on the routed database and writes them to
``build/notes/pin_map.rst``. Run 28's routed database gave these tables.
The script fails, and writes no table, when a signal port has no pin shape,
when a shape does not lie inside the die on exactly one edge, when a signal
pin is above M7, or when the supply pins are not VDD and VSS on M9.
``make pin-map-demo`` moves one pin 5 um off the south edge and strips
another of its shape, in memory, and passes only if the script refuses both.


3. Clocks
=========

The block has six clock ports, and all clocks are asynchronous to each other.
Each clock enters at the port of the same name. In the shift mode one 100 MHz
test clock (scan_clk) drives all six ports. The port budgets of section 4
count from the mean clock arrival at the block's registers, so the registers
of the neighbours must see the same insertion delay of about 350 ps. The
specification sets the mean arrival of the core and lane trees at 335 to
365 ps at the slow corner, every register and SRAM clock pin of one tree
within an 80 ps window, and the registers on port paths within 30 ps of the
mean.

The lane clocks must be frequency-locked to core_clk / 36. After a release a
lane may fall behind by at most edge 0 - t_M - 34.46 ns (0.90 ns with the
pulse at the earliest end of its window, 2.29 ns at the payload's aim of
F0 + 69.3 ns), with edge 0, t_M and F0 as defined in the Ashtabula
specification, section Frame-pulse window. A lane that falls further behind
ends the alignment with buffer_error.

The figures of run 28 are given in the following table. They are from the
project's clock report (``make clock-report`` within ``make signoff``) on the
extracted parasitics of the slow corner (SS) and the fast corner (FF). The
insertion delay is the mean arrival at the register and SRAM clock pins,
measured from the clock port as the midpoint of the early and late arrival.
The window is the latest minus the earliest arrival, and the offset is the
largest distance of a register on a port path from the mean.

=========  ===========  ======  =======  =========  =========  =======  =========  =========
Clock      Frequency    Sinks   Mean SS  Window SS  Offset SS  Mean FF  Window FF  Offset FF
                                (ps)     (ps)       (ps)       (ps)     (ps)       (ps)
=========  ===========  ======  =======  =========  =========  =======  =========  =========
core_clk   1105.92 MHz  15,695  348.0    77.0       22.7       215.3    66.2       19.2
lane0_clk  30.72 MHz    561     343.2    23.6       13.6       201.5    13.6       8.3
lane1_clk  30.72 MHz    561     342.0    8.8        4.3        199.7    5.7        3.0
lane2_clk  30.72 MHz    560     347.0    34.7       15.1       207.2    23.0       3.8
lane3_clk  30.72 MHz    560     347.2    6.8        3.9        204.4    5.5        3.4
apb_clk    100 MHz      90      353.7    2.1        1.0        207.5    2.2        1.2
=========  ===========  ======  =======  =========  =========  =======  =========  =========

Every figure meets its target. The windows are set before detailed routing
by threshold swaps of tree cells in the tree and route stages (12 and 205
swaps in run 28). In run 28 the final stage's clock window step
(``flow/eco/eco_clock.tcl``) found the core window at 77.0 ps and swapped
none there, and made one root cell of the lane1_clk tree one threshold step
slower, which moved that tree's mean from 334.7 to 342.0 ps. The apb_clk tree
has no insertion target.

In run 28 no register clock pin was over sign-off's 60 ps slew limit at the
typical corner (worst 37.1 ps). The project's own slew check read every pin
of the clock trees in both modes at SS and FF, and every pin was within the
constraints' 80 ps limit on clock paths. The worst was 76.4 ps at SS and
67.2 ps at FF, at the input of the core tree's root buffer.

Sign-off's clock_skew figure
----------------------------

Sign-off reports a figure ``clock_skew_ns`` that is larger than the window
above (96.2 ps on run 28's block, against its 77.0 ps core window at SS). It is
a figure of the command and is not held to a limit. It was taken apart on
run 19's routed block (a release 1.1 development block, commit 165462a),
from the sink latencies that the command's clocks check writes for each
mode and corner (``timing/MODE/CORNER/sta.tsv`` in its output folder, run
``signoff run --only clocks``); run 28's figure itself was not taken
apart. There the figure read 115.2 ps, and it is made up as follows:

- Each sink's latency is the midpoint of its early and late clock arrival,
  with the constraints' 0.95 and 1.05 derates on the clock path and no
  pessimism removal (a latency has no path partner), at the sink's active
  edge: the rising edge at flip-flops and the falling edge at the scan
  lockup latches (DLLx1, open while the clock is low). SRAM clock pins are
  left out (15,683 core sinks against the project's 15,692).
- The figure is the largest spread (latest minus earliest latency) of one
  clock over all modes and corners. In the shift mode one test clock
  (scan_clk) drives all six trees, so its spread runs across trees: at SS
  from ``g_lane[1].receiver/lane_reset_fanout/unit_rst_n`` (lane1 tree,
  311.7 ps) to ``scan_lockup_6_15`` (core tree, 427.0 ps), 115.2 ps.
- The latches' falling edge reaches them later than the rising edge, by
  29.6 ps at ``scan_lockup_6_15`` at SS (rising 397.4 ps, falling
  427.0 ps); the flip-flops on the same leaf read 397.4 ps rising. The tree
  is balanced on one edge, so the fall-minus-rise difference of the tree's
  cells adds to the spread wherever a latch is compared with a flip-flop.

Per mode and corner on that block, from the same latencies: func core_clk
90.2 ps at SS (336.8 ps at ``correlator/lag_rings[2].ring[290]`` to the
latch at 427.0 ps), 71.4 ps at TT and 70.8 ps at FF; without the 21 core
lockup latches the func SS spread is 75.9 ps (336.8 to 412.7 ps), the
window of the project's clock report on sign-off's extraction, which reads
every sink at the rising edge. scan_clk spreads 115.2 ps at SS, 85.8 ps at
TT and 80.5 ps at FF. So the difference between the two figures is the
edge at which a latch is read and, in the shift mode, the spread between
the trees' means; the specification's 80 ps window is a property of each
tree on one edge, and the project's report holds that. The lockup latches'
own timing (half a cycle of hold margin by design) is judged by sign-off's
hold and setup checks in the shift mode like any other path.


4. Port budgets
===============

Every input is driven by a BUFx4_ASAP7_75t_R (pin Y) and every output drives
5 fF, in both modes. The lane budget counts from the lane clock at its own
port, because the PCS launches data and clock together, so the lane tree's
insertion lies inside the block's share. Every other budget counts from the
mean clock arrival at the block's registers at each corner. Sign-off computes
that mean itself, and in run 28 it read 348.1 ps for core_clk, 355.6 ps for
apb_clk and 347.7 ps for scan_clk at SS, and 215.3, 207.7 and 213.8 ps at FF.

The budgets of the functional mode (``func``) are given in the following
table, from the constraints of that mode and the sign-off configuration.

============  ==================================  ===  =========  =================  ======  =======
Interface     Ports                               Dir  Clock      Reference          Min     Max
============  ==================================  ===  =========  =================  ======  =======
Lane N        laneN_data[31:0], laneN_ctrl        in   laneN_clk  clock at its port  2.0 ns  14.0 ns
Frame timing  frame_pulse                         in   core_clk   mean arrival       0       0.45 ns
Report        rpt_ready                           in   core_clk   mean arrival       0       0.45 ns
Report        rpt_data[63:0], rpt_valid           out  core_clk   mean arrival       0       0.45 ns
APB3          apb_paddr[11:0], apb_psel,          in   apb_clk    mean arrival       0       4.0 ns
              apb_penable, apb_pwrite,
              apb_pwdata[31:0]
APB3          apb_prdata[31:0], apb_pready,       out  apb_clk    mean arrival       0       4.0 ns
              apb_pslverr
============  ==================================  ===  =========  =================  ======  =======

In the functional mode scan_en is held at 0 and scan_in is static. These
inputs, scan_out and the six reset ports have no port budget. Each is bounded
by a set_max_delay of one core period (904.2 ps) without clock latency, with
no hold check.

The budgets of the shift mode (``shift``) are given in the following table.
scan_en is held at 1, and the tester holds the six reset ports inactive. The
reset ports keep their bound of one core period.

============  ==================================  ===  =========  =================  ======  =======
Interface     Ports                               Dir  Clock      Reference          Min     Max
============  ==================================  ===  =========  =================  ======  =======
Test          scan_in[7:0]                        in   scan_clk   mean arrival       0       2.0 ns
Test          scan_out[7:0]                       out  scan_clk   mean arrival       0       2.0 ns
Lane N        laneN_data[31:0], laneN_ctrl        in   scan_clk   mean arrival       0       2.0 ns
Frame timing  frame_pulse                         in   scan_clk   mean arrival       0       2.0 ns
Report        rpt_ready                           in   scan_clk   mean arrival       0       2.0 ns
Report        rpt_data[63:0], rpt_valid           out  scan_clk   mean arrival       0       2.0 ns
APB3          apb_paddr[11:0], apb_psel,          in   scan_clk   mean arrival       0       2.0 ns
              apb_penable, apb_pwrite,
              apb_pwdata[31:0]
APB3          apb_prdata[31:0], apb_pready,       out  scan_clk   mean arrival       0       2.0 ns
              apb_pslverr
============  ==================================  ===  =========  =================  ======  =======

The setup uncertainty is 27 ps on core_clk, 1 ns on the lane clocks and 300 ps
on apb_clk and scan_clk, and the hold uncertainty is 10 ps on every clock. Cell
and net delays are derated by 5% early and late, and the SRAM macros by 10%.
Inside the block these figures leave 427 ps from rpt_ready to its first
register and from the last register to rpt_data and rpt_valid, 17.55 ns from
a lane port to its capture register plus the lane tree's insertion, and 5.7 ns
from an APB port to its register, as derived in the Ashtabula specification,
section Clock trees.


5. Resets
=========

The six reset ports are active low and asserted asynchronously. Each feeds a
reset synchronizer in its own domain, which releases synchronously, and no
port completes a transfer while the logic behind it is in reset. The reset
structure and the sequence of edges after assertion and release are given in
the Ashtabula specification, sections Reset structure and Reset sequence.

Each reset is given in the following table, from the Ashtabula
specification, sections Each reset alone and Minimum length and first
accepting cycle. Its own clock must run from before the release until the
fifth edge after it.

===========  =======================================================  ========================  =============================================================
Reset        Clears                                                   Minimum length            First transfer after release
===========  =======================================================  ========================  =============================================================
core_rst_n   every register (NCO words included), the report queue    32 core cycles (28.9 ns)  frame pulse acted on from core edge 4, APB accesses performed
             and its drop count, the alignment of all four lanes and                            from at most 33 ns after the release (error response before)
             the read pointers
apb_rst_n    the APB slave and its side of the register crossing, no  2 APB cycles (20 ns)      access whose setup cycle ends at APB edge 5
             register
laneN_rst_n  lane N's write pointer and state, and the alignment of   2 lane cycles (65.1 ns)   marker captured at lane edge 9, for a lane reset alone with
             all four lanes (without an error flag)                                             the other lanes stopped
===========  =======================================================  ========================  =============================================================

The resets may be asserted in any order or together and in any cycle of a
transfer, as the Ashtabula interface, section Resets, states, and a reset
shorter than its minimum length is not allowed. The specification fixes no
order of release. The following sequence meets every condition that it sets
for a link start:

1. Run all six clocks, and hold each reset for at least its minimum length.
2. Release the resets, in any order.
3. Program the registers over APB once the core reset's release has reached
   the APB side, at most 33 ns after core_rst_n rises. An access before that
   completes with PSLVERR and has no effect.
4. Send each lane's alignment marker at least 12 lane word periods (391 ns)
   after the last reset port has risen. An earlier marker may be ignored.
5. Drive the frame pulse in the window of section 6.

A reset of a lane or of the core drops the alignment of all four lanes, and
the next release then needs a new marker on every lane. After an align_error
or a buffer_error, a marker that reaches its port at least 12 lane word
periods (391 ns) after the error is accepted.


6. Frame-pulse window
=====================

frame_pulse is sampled at every core edge and is driven for one core cycle per
frame. Edge 0 is the core edge that registers the pulse, and the aligned
sample loads two core cycles later at every release. t_M is the edge of the
last lane's clock, at its port, that captures that lane's marker, and d is
that lane's input delay (2.0 to 14.0 ns). F0, the nominal frame timing of the
last lane, is the earliest instant at which its word 0 can be launched, so a
random lane phase puts t_M anywhere from F0 to F0 + 32.552 ns. Core edges are
taken at the mean clock arrival at the core registers.

The window for edge 0 is given in the following table, from the Ashtabula
specification, section Frame-pulse window.

========  ================  ===============  ==============================================================
End       Edge 0 after t_M  Edge 0 after F0  Set by
========  ================  ===============  ==============================================================
Earliest  35.36 ns          67.91 ns         word 0 seen through both synchronizer flops at the slow corner
Latest    d + 68.72 ns      70.72 ns         lane latency of 70.53 ns
========  ================  ===============  ==============================================================

The bounds after F0 take the latest t_M (F0 + 32.552 ns) for the earliest end,
and the earliest t_M with d = 2.0 ns for the latest end.

The window leaves 2.81 ns, at least three core edges, for the frame timing's
own error, and the payload aims at F0 + 69.3 ns. The other three lanes may be
up to four words ahead of the last one. A pulse that comes before every lane
has a word after its marker does not release. It sets STATUS.align_error and
the block searches again.


7. Gray-bus table
=================

Each lane's elastic buffer sends its 5-bit Gray write pointer from the lane
clock to core_clk and takes the Gray read pointer back, each bit from its own
register straight into a two-flop synchronizer. The specification bounds each
bit at 600 ps from the launching register's clock pin to the first
synchronizer flop's D pin, and the bits of one bus at 250 ps of skew. The skew
of a bus is the latest late arrival minus the earliest early arrival at its D
pins after one launching edge.

The delays of run 28 are given below, as ``make gray-table`` wrote them on
the extracted parasitics of sign-off's run on run 28's final block (commit
836d72b). The longest bit delay is 256.1 ps and the largest bus skew
116.2 ps, both within their bounds at both corners.

The following table gives, at each corner, the delay of every Gray pointer
bit from the clock pin of its launching register to the D pin of its first
synchronizer flop (late arrivals), against 600 ps.

============  ===  ======  =================================================  ================================================================  ==========  ======
Bus           Bit  Corner  Launching register                                 First synchronizer flop                                           Delay (ps)  Result
============  ===  ======  =================================================  ================================================================  ==========  ======
lane 0 write  0    slow    ``g_lane[0].receiver/write_gray[0]$_SDFFE_PP0P_``  ``g_lane[0].receiver/write_pointer_sync/first_stage[0]$_DFF_P_``  218.2       pass
lane 0 write  0    fast    ``g_lane[0].receiver/write_gray[0]$_SDFFE_PP0P_``  ``g_lane[0].receiver/write_pointer_sync/first_stage[0]$_DFF_P_``  105.4       pass
lane 0 write  1    slow    ``g_lane[0].receiver/write_gray[1]$_SDFFE_PP0P_``  ``g_lane[0].receiver/write_pointer_sync/first_stage[1]$_DFF_P_``  212.5       pass
lane 0 write  1    fast    ``g_lane[0].receiver/write_gray[1]$_SDFFE_PP0P_``  ``g_lane[0].receiver/write_pointer_sync/first_stage[1]$_DFF_P_``  103.1       pass
lane 0 write  2    slow    ``g_lane[0].receiver/write_gray[2]$_SDFFE_PP0P_``  ``g_lane[0].receiver/write_pointer_sync/first_stage[2]$_DFF_P_``  239.8       pass
lane 0 write  2    fast    ``g_lane[0].receiver/write_gray[2]$_SDFFE_PP0P_``  ``g_lane[0].receiver/write_pointer_sync/first_stage[2]$_DFF_P_``  114.5       pass
lane 0 write  3    slow    ``g_lane[0].receiver/write_gray[3]$_SDFFE_PP0P_``  ``g_lane[0].receiver/write_pointer_sync/first_stage[3]$_DFF_P_``  209.5       pass
lane 0 write  3    fast    ``g_lane[0].receiver/write_gray[3]$_SDFFE_PP0P_``  ``g_lane[0].receiver/write_pointer_sync/first_stage[3]$_DFF_P_``  101.9       pass
lane 0 write  4    slow    ``g_lane[0].receiver/write_gray[4]$_SDFFE_PP0P_``  ``g_lane[0].receiver/write_pointer_sync/first_stage[4]$_DFF_P_``  195.2       pass
lane 0 write  4    fast    ``g_lane[0].receiver/write_gray[4]$_SDFFE_PP0P_``  ``g_lane[0].receiver/write_pointer_sync/first_stage[4]$_DFF_P_``  94.9        pass
lane 1 write  0    slow    ``g_lane[1].receiver/write_gray[0]$_SDFFE_PP0P_``  ``g_lane[1].receiver/write_pointer_sync/first_stage[0]$_DFF_P_``  217.8       pass
lane 1 write  0    fast    ``g_lane[1].receiver/write_gray[0]$_SDFFE_PP0P_``  ``g_lane[1].receiver/write_pointer_sync/first_stage[0]$_DFF_P_``  105.2       pass
lane 1 write  1    slow    ``g_lane[1].receiver/write_gray[1]$_SDFFE_PP0P_``  ``g_lane[1].receiver/write_pointer_sync/first_stage[1]$_DFF_P_``  214.2       pass
lane 1 write  1    fast    ``g_lane[1].receiver/write_gray[1]$_SDFFE_PP0P_``  ``g_lane[1].receiver/write_pointer_sync/first_stage[1]$_DFF_P_``  103.8       pass
lane 1 write  2    slow    ``g_lane[1].receiver/write_gray[2]$_SDFFE_PP0P_``  ``g_lane[1].receiver/write_pointer_sync/first_stage[2]$_DFF_P_``  216.5       pass
lane 1 write  2    fast    ``g_lane[1].receiver/write_gray[2]$_SDFFE_PP0P_``  ``g_lane[1].receiver/write_pointer_sync/first_stage[2]$_DFF_P_``  104.6       pass
lane 1 write  3    slow    ``g_lane[1].receiver/write_gray[3]$_SDFFE_PP0P_``  ``g_lane[1].receiver/write_pointer_sync/first_stage[3]$_DFF_P_``  214.1       pass
lane 1 write  3    fast    ``g_lane[1].receiver/write_gray[3]$_SDFFE_PP0P_``  ``g_lane[1].receiver/write_pointer_sync/first_stage[3]$_DFF_P_``  103.6       pass
lane 1 write  4    slow    ``g_lane[1].receiver/write_gray[4]$_SDFFE_PP0P_``  ``g_lane[1].receiver/write_pointer_sync/first_stage[4]$_DFF_P_``  218.9       pass
lane 1 write  4    fast    ``g_lane[1].receiver/write_gray[4]$_SDFFE_PP0P_``  ``g_lane[1].receiver/write_pointer_sync/first_stage[4]$_DFF_P_``  105.4       pass
lane 2 write  0    slow    ``g_lane[2].receiver/write_gray[0]$_SDFFE_PP0P_``  ``g_lane[2].receiver/write_pointer_sync/first_stage[0]$_DFF_P_``  253.3       pass
lane 2 write  0    fast    ``g_lane[2].receiver/write_gray[0]$_SDFFE_PP0P_``  ``g_lane[2].receiver/write_pointer_sync/first_stage[0]$_DFF_P_``  122.2       pass
lane 2 write  1    slow    ``g_lane[2].receiver/write_gray[1]$_SDFFE_PP0P_``  ``g_lane[2].receiver/write_pointer_sync/first_stage[1]$_DFF_P_``  247.8       pass
lane 2 write  1    fast    ``g_lane[2].receiver/write_gray[1]$_SDFFE_PP0P_``  ``g_lane[2].receiver/write_pointer_sync/first_stage[1]$_DFF_P_``  119.6       pass
lane 2 write  2    slow    ``g_lane[2].receiver/write_gray[2]$_SDFFE_PP0P_``  ``g_lane[2].receiver/write_pointer_sync/first_stage[2]$_DFF_P_``  252.0       pass
lane 2 write  2    fast    ``g_lane[2].receiver/write_gray[2]$_SDFFE_PP0P_``  ``g_lane[2].receiver/write_pointer_sync/first_stage[2]$_DFF_P_``  121.2       pass
lane 2 write  3    slow    ``g_lane[2].receiver/write_gray[3]$_SDFFE_PP0P_``  ``g_lane[2].receiver/write_pointer_sync/first_stage[3]$_DFF_P_``  252.5       pass
lane 2 write  3    fast    ``g_lane[2].receiver/write_gray[3]$_SDFFE_PP0P_``  ``g_lane[2].receiver/write_pointer_sync/first_stage[3]$_DFF_P_``  122.0       pass
lane 2 write  4    slow    ``g_lane[2].receiver/write_gray[4]$_SDFFE_PP0P_``  ``g_lane[2].receiver/write_pointer_sync/first_stage[4]$_DFF_P_``  256.1       pass
lane 2 write  4    fast    ``g_lane[2].receiver/write_gray[4]$_SDFFE_PP0P_``  ``g_lane[2].receiver/write_pointer_sync/first_stage[4]$_DFF_P_``  123.3       pass
lane 3 write  0    slow    ``g_lane[3].receiver/write_gray[0]$_SDFFE_PP0P_``  ``g_lane[3].receiver/write_pointer_sync/first_stage[0]$_DFF_P_``  244.5       pass
lane 3 write  0    fast    ``g_lane[3].receiver/write_gray[0]$_SDFFE_PP0P_``  ``g_lane[3].receiver/write_pointer_sync/first_stage[0]$_DFF_P_``  117.4       pass
lane 3 write  1    slow    ``g_lane[3].receiver/write_gray[1]$_SDFFE_PP0P_``  ``g_lane[3].receiver/write_pointer_sync/first_stage[1]$_DFF_P_``  213.3       pass
lane 3 write  1    fast    ``g_lane[3].receiver/write_gray[1]$_SDFFE_PP0P_``  ``g_lane[3].receiver/write_pointer_sync/first_stage[1]$_DFF_P_``  103.1       pass
lane 3 write  2    slow    ``g_lane[3].receiver/write_gray[2]$_SDFFE_PP0P_``  ``g_lane[3].receiver/write_pointer_sync/first_stage[2]$_DFF_P_``  218.0       pass
lane 3 write  2    fast    ``g_lane[3].receiver/write_gray[2]$_SDFFE_PP0P_``  ``g_lane[3].receiver/write_pointer_sync/first_stage[2]$_DFF_P_``  105.1       pass
lane 3 write  3    slow    ``g_lane[3].receiver/write_gray[3]$_SDFFE_PP0P_``  ``g_lane[3].receiver/write_pointer_sync/first_stage[3]$_DFF_P_``  240.1       pass
lane 3 write  3    fast    ``g_lane[3].receiver/write_gray[3]$_SDFFE_PP0P_``  ``g_lane[3].receiver/write_pointer_sync/first_stage[3]$_DFF_P_``  115.3       pass
lane 3 write  4    slow    ``g_lane[3].receiver/write_gray[4]$_SDFFE_PP0P_``  ``g_lane[3].receiver/write_pointer_sync/first_stage[4]$_DFF_P_``  242.3       pass
lane 3 write  4    fast    ``g_lane[3].receiver/write_gray[4]$_SDFFE_PP0P_``  ``g_lane[3].receiver/write_pointer_sync/first_stage[4]$_DFF_P_``  116.3       pass
lane 0 read   0    slow    ``g_lane[0].receiver/read_gray[0]$_SDFFE_PP0P_``   ``g_lane[0].receiver/read_pointer_sync/first_stage[0]$_DFF_P_``   103.6       pass
lane 0 read   0    fast    ``g_lane[0].receiver/read_gray[0]$_SDFFE_PP0P_``   ``g_lane[0].receiver/read_pointer_sync/first_stage[0]$_DFF_P_``   52.5        pass
lane 0 read   1    slow    ``g_lane[0].receiver/read_gray[1]$_SDFFE_PP0P_``   ``g_lane[0].receiver/read_pointer_sync/first_stage[1]$_DFF_P_``   103.3       pass
lane 0 read   1    fast    ``g_lane[0].receiver/read_gray[1]$_SDFFE_PP0P_``   ``g_lane[0].receiver/read_pointer_sync/first_stage[1]$_DFF_P_``   52.9        pass
lane 0 read   2    slow    ``g_lane[0].receiver/read_gray[2]$_SDFFE_PP0P_``   ``g_lane[0].receiver/read_pointer_sync/first_stage[2]$_DFF_P_``   109.6       pass
lane 0 read   2    fast    ``g_lane[0].receiver/read_gray[2]$_SDFFE_PP0P_``   ``g_lane[0].receiver/read_pointer_sync/first_stage[2]$_DFF_P_``   55.6        pass
lane 0 read   3    slow    ``g_lane[0].receiver/read_gray[3]$_SDFFE_PP0P_``   ``g_lane[0].receiver/read_pointer_sync/first_stage[3]$_DFF_P_``   109.6       pass
lane 0 read   3    fast    ``g_lane[0].receiver/read_gray[3]$_SDFFE_PP0P_``   ``g_lane[0].receiver/read_pointer_sync/first_stage[3]$_DFF_P_``   56.0        pass
lane 0 read   4    slow    ``g_lane[0].receiver/read_gray[4]$_SDFFE_PP0P_``   ``g_lane[0].receiver/read_pointer_sync/first_stage[4]$_DFF_P_``   107.2       pass
lane 0 read   4    fast    ``g_lane[0].receiver/read_gray[4]$_SDFFE_PP0P_``   ``g_lane[0].receiver/read_pointer_sync/first_stage[4]$_DFF_P_``   54.9        pass
lane 1 read   0    slow    ``g_lane[1].receiver/read_gray[0]$_SDFFE_PP0P_``   ``g_lane[1].receiver/read_pointer_sync/first_stage[0]$_DFF_P_``   100.0       pass
lane 1 read   0    fast    ``g_lane[1].receiver/read_gray[0]$_SDFFE_PP0P_``   ``g_lane[1].receiver/read_pointer_sync/first_stage[0]$_DFF_P_``   51.1        pass
lane 1 read   1    slow    ``g_lane[1].receiver/read_gray[1]$_SDFFE_PP0P_``   ``g_lane[1].receiver/read_pointer_sync/first_stage[1]$_DFF_P_``   103.1       pass
lane 1 read   1    fast    ``g_lane[1].receiver/read_gray[1]$_SDFFE_PP0P_``   ``g_lane[1].receiver/read_pointer_sync/first_stage[1]$_DFF_P_``   52.8        pass
lane 1 read   2    slow    ``g_lane[1].receiver/read_gray[2]$_SDFFE_PP0P_``   ``g_lane[1].receiver/read_pointer_sync/first_stage[2]$_DFF_P_``   107.2       pass
lane 1 read   2    fast    ``g_lane[1].receiver/read_gray[2]$_SDFFE_PP0P_``   ``g_lane[1].receiver/read_pointer_sync/first_stage[2]$_DFF_P_``   54.6        pass
lane 1 read   3    slow    ``g_lane[1].receiver/read_gray[3]$_SDFFE_PP0P_``   ``g_lane[1].receiver/read_pointer_sync/first_stage[3]$_DFF_P_``   100.9       pass
lane 1 read   3    fast    ``g_lane[1].receiver/read_gray[3]$_SDFFE_PP0P_``   ``g_lane[1].receiver/read_pointer_sync/first_stage[3]$_DFF_P_``   51.7        pass
lane 1 read   4    slow    ``g_lane[1].receiver/read_gray[4]$_SDFFE_PP0P_``   ``g_lane[1].receiver/read_pointer_sync/first_stage[4]$_DFF_P_``   103.8       pass
lane 1 read   4    fast    ``g_lane[1].receiver/read_gray[4]$_SDFFE_PP0P_``   ``g_lane[1].receiver/read_pointer_sync/first_stage[4]$_DFF_P_``   53.1        pass
lane 2 read   0    slow    ``g_lane[2].receiver/read_gray[0]$_SDFFE_PP0P_``   ``g_lane[2].receiver/read_pointer_sync/first_stage[0]$_DFF_P_``   114.1       pass
lane 2 read   0    fast    ``g_lane[2].receiver/read_gray[0]$_SDFFE_PP0P_``   ``g_lane[2].receiver/read_pointer_sync/first_stage[0]$_DFF_P_``   57.3        pass
lane 2 read   1    slow    ``g_lane[2].receiver/read_gray[1]$_SDFFE_PP0P_``   ``g_lane[2].receiver/read_pointer_sync/first_stage[1]$_DFF_P_``   107.9       pass
lane 2 read   1    fast    ``g_lane[2].receiver/read_gray[1]$_SDFFE_PP0P_``   ``g_lane[2].receiver/read_pointer_sync/first_stage[1]$_DFF_P_``   55.3        pass
lane 2 read   2    slow    ``g_lane[2].receiver/read_gray[2]$_SDFFE_PP0P_``   ``g_lane[2].receiver/read_pointer_sync/first_stage[2]$_DFF_P_``   113.0       pass
lane 2 read   2    fast    ``g_lane[2].receiver/read_gray[2]$_SDFFE_PP0P_``   ``g_lane[2].receiver/read_pointer_sync/first_stage[2]$_DFF_P_``   57.4        pass
lane 2 read   3    slow    ``g_lane[2].receiver/read_gray[3]$_SDFFE_PP0P_``   ``g_lane[2].receiver/read_pointer_sync/first_stage[3]$_DFF_P_``   103.1       pass
lane 2 read   3    fast    ``g_lane[2].receiver/read_gray[3]$_SDFFE_PP0P_``   ``g_lane[2].receiver/read_pointer_sync/first_stage[3]$_DFF_P_``   53.0        pass
lane 2 read   4    slow    ``g_lane[2].receiver/read_gray[4]$_SDFFE_PP0P_``   ``g_lane[2].receiver/read_pointer_sync/first_stage[4]$_DFF_P_``   98.9        pass
lane 2 read   4    fast    ``g_lane[2].receiver/read_gray[4]$_SDFFE_PP0P_``   ``g_lane[2].receiver/read_pointer_sync/first_stage[4]$_DFF_P_``   50.9        pass
lane 3 read   0    slow    ``g_lane[3].receiver/read_gray[0]$_SDFFE_PP0P_``   ``g_lane[3].receiver/read_pointer_sync/first_stage[0]$_DFF_P_``   101.3       pass
lane 3 read   0    fast    ``g_lane[3].receiver/read_gray[0]$_SDFFE_PP0P_``   ``g_lane[3].receiver/read_pointer_sync/first_stage[0]$_DFF_P_``   51.2        pass
lane 3 read   1    slow    ``g_lane[3].receiver/read_gray[1]$_SDFFE_PP0P_``   ``g_lane[3].receiver/read_pointer_sync/first_stage[1]$_DFF_P_``   104.6       pass
lane 3 read   1    fast    ``g_lane[3].receiver/read_gray[1]$_SDFFE_PP0P_``   ``g_lane[3].receiver/read_pointer_sync/first_stage[1]$_DFF_P_``   53.6        pass
lane 3 read   2    slow    ``g_lane[3].receiver/read_gray[2]$_SDFFE_PP0P_``   ``g_lane[3].receiver/read_pointer_sync/first_stage[2]$_DFF_P_``   102.9       pass
lane 3 read   2    fast    ``g_lane[3].receiver/read_gray[2]$_SDFFE_PP0P_``   ``g_lane[3].receiver/read_pointer_sync/first_stage[2]$_DFF_P_``   52.8        pass
lane 3 read   3    slow    ``g_lane[3].receiver/read_gray[3]$_SDFFE_PP0P_``   ``g_lane[3].receiver/read_pointer_sync/first_stage[3]$_DFF_P_``   104.8       pass
lane 3 read   3    fast    ``g_lane[3].receiver/read_gray[3]$_SDFFE_PP0P_``   ``g_lane[3].receiver/read_pointer_sync/first_stage[3]$_DFF_P_``   53.8        pass
lane 3 read   4    slow    ``g_lane[3].receiver/read_gray[4]$_SDFFE_PP0P_``   ``g_lane[3].receiver/read_pointer_sync/first_stage[4]$_DFF_P_``   102.5       pass
lane 3 read   4    fast    ``g_lane[3].receiver/read_gray[4]$_SDFFE_PP0P_``   ``g_lane[3].receiver/read_pointer_sync/first_stage[4]$_DFF_P_``   52.8        pass
============  ===  ======  =================================================  ================================================================  ==========  ======

The following table gives the skew of each bus, the latest late minus the
earliest early arrival at its first synchronizer flops after one launching
edge, against 250 ps.

============  =========  =========  ======
Bus           Slow (ps)  Fast (ps)  Result
============  =========  =========  ======
lane 0 write  113.5      51.7       pass
lane 1 write  88.4       42.1       pass
lane 2 write  98.7       47.6       pass
lane 3 write  116.2      54.9       pass
lane 0 read   73.8       42.6       pass
lane 1 read   98.2       58.0       pass
lane 2 read   86.7       49.0       pass
lane 3 read   75.2       44.3       pass
============  =========  =========  ======

pass  all 8 Gray buses found, 5 bits each, every bit with one launching register
pass  longest bit delay 256.1 ps over 40 bits at 2 corners, at most 600
pass  largest bus skew 116.2 ps over 8 buses at 2 corners, at most 250
pass  figures from extracted parasitics


8. Restart table
================

The restart run of the testbench makes six link restarts. In each the last
lane's phase is drawn at random over a whole word and the other lanes are put
0 to 4 words ahead, with input delays of 2.0 and 14.0 ns in turn. The frame
pulse comes from the bench's own frame-timing counter and never from the lane
data. The lane latency is the time from the last lane's word 0 at its port to
the core edge that loads the aligned sample registers, and it must be at most
70.53 ns. The latency from the frame pulse to the aligned sample must be the
same, in core cycles, at every restart, and the bench measures it as the
latency from the frame pulse to the first report.

Run 28's restarts are given in the following tables, as ``make
restart-table`` wrote them from sign-off's bench log of the RTL and from its
gate-level logs of the final netlist. The largest lane latency is
51.011 ns against 70.53 ns, and every restart takes 77 core cycles from the
frame pulse to the sample.

RTL, bench/run.test=restart,seed=2.log
-------------------------------------------------------------------------

=======  =========  =======  =======  =======  =======  ======  ======  ======  ======  ================  ========================  =================  ======
Restart  Last lane  Phase 0  Phase 1  Phase 2  Phase 3  Skew 0  Skew 1  Skew 2  Skew 3  Input delay (ns)  Frame to sample (cycles)  Lane latency (ns)  Result
=======  =========  =======  =======  =======  =======  ======  ======  ======  ======  ================  ========================  =================  ======
0        3          19.985   15.978   3.316    29.001   2.277   0.400   1.789   0.000   2.0               77                        40.107             pass
1        1          31.634   28.175   6.634    5.638    0.894   0.000   1.662   0.693   14.0              77                        28.933             pass
2        1          1.784    19.359   9.393    32.027   1.540   0.000   3.306   2.611   2.0               77                        49.749             pass
3        3          31.367   14.844   1.659    6.097    2.224   0.731   3.136   0.000   14.0              77                        51.011             pass
4        0          32.275   26.078   30.906   28.357   0.000   1.190   0.042   3.120   2.0               77                        36.833             pass
5        0          24.695   24.695   6.766    28.462   0.000   4.000   1.551   1.884   14.0              77                        32.413             pass
=======  =========  =======  =======  =======  =======  ======  ======  ======  ======  ================  ========================  =================  ======

final netlist, gatesim/final/run.test=restart,seed=2.ones.log
------------------------------------------------------------------------------------------------

=======  =========  =======  =======  =======  =======  ======  ======  ======  ======  ================  ========================  =================  ======
Restart  Last lane  Phase 0  Phase 1  Phase 2  Phase 3  Skew 0  Skew 1  Skew 2  Skew 3  Input delay (ns)  Frame to sample (cycles)  Lane latency (ns)  Result
=======  =========  =======  =======  =======  =======  ======  ======  ======  ======  ================  ========================  =================  ======
0        3          19.985   15.978   3.316    29.001   2.277   0.400   1.789   0.000   2.0               77                        40.107             pass
1        1          31.634   28.175   6.634    5.638    0.894   0.000   1.662   0.693   14.0              77                        28.933             pass
2        1          1.784    19.359   9.393    32.027   1.540   0.000   3.306   2.611   2.0               77                        49.749             pass
3        3          31.367   14.844   1.659    6.097    2.224   0.731   3.136   0.000   14.0              77                        51.011             pass
4        0          32.275   26.078   30.906   28.357   0.000   1.190   0.042   3.120   2.0               77                        36.833             pass
5        0          24.695   24.695   6.766    28.462   0.000   4.000   1.551   1.884   14.0              77                        32.413             pass
=======  =========  =======  =======  =======  =======  ======  ======  ======  ======  ================  ========================  =================  ======

final netlist, gatesim/final/run.test=restart,seed=2.seed1.log
-------------------------------------------------------------------------------------------------

=======  =========  =======  =======  =======  =======  ======  ======  ======  ======  ================  ========================  =================  ======
Restart  Last lane  Phase 0  Phase 1  Phase 2  Phase 3  Skew 0  Skew 1  Skew 2  Skew 3  Input delay (ns)  Frame to sample (cycles)  Lane latency (ns)  Result
=======  =========  =======  =======  =======  =======  ======  ======  ======  ======  ================  ========================  =================  ======
0        3          19.985   15.978   3.316    29.001   2.277   0.400   1.789   0.000   2.0               77                        40.107             pass
1        1          31.634   28.175   6.634    5.638    0.894   0.000   1.662   0.693   14.0              77                        28.933             pass
2        1          1.784    19.359   9.393    32.027   1.540   0.000   3.306   2.611   2.0               77                        49.749             pass
3        3          31.367   14.844   1.659    6.097    2.224   0.731   3.136   0.000   14.0              77                        51.011             pass
4        0          32.275   26.078   30.906   28.357   0.000   1.190   0.042   3.120   2.0               77                        36.833             pass
5        0          24.695   24.695   6.766    28.462   0.000   4.000   1.551   1.884   14.0              77                        32.413             pass
=======  =========  =======  =======  =======  =======  ======  ======  ======  ======  ================  ========================  =================  ======

final netlist, gatesim/final/run.test=restart,seed=2.seed2.log
-------------------------------------------------------------------------------------------------

=======  =========  =======  =======  =======  =======  ======  ======  ======  ======  ================  ========================  =================  ======
Restart  Last lane  Phase 0  Phase 1  Phase 2  Phase 3  Skew 0  Skew 1  Skew 2  Skew 3  Input delay (ns)  Frame to sample (cycles)  Lane latency (ns)  Result
=======  =========  =======  =======  =======  =======  ======  ======  ======  ======  ================  ========================  =================  ======
0        3          19.985   15.978   3.316    29.001   2.277   0.400   1.789   0.000   2.0               77                        40.107             pass
1        1          31.634   28.175   6.634    5.638    0.894   0.000   1.662   0.693   14.0              77                        28.933             pass
2        1          1.784    19.359   9.393    32.027   1.540   0.000   3.306   2.611   2.0               77                        49.749             pass
3        3          31.367   14.844   1.659    6.097    2.224   0.731   3.136   0.000   14.0              77                        51.011             pass
4        0          32.275   26.078   30.906   28.357   0.000   1.190   0.042   3.120   2.0               77                        36.833             pass
5        0          24.695   24.695   6.766    28.462   0.000   4.000   1.551   1.884   14.0              77                        32.413             pass
=======  =========  =======  =======  =======  =======  ======  ======  ======  ======  ================  ========================  =================  ======

final netlist, gatesim/final/run.test=restart,seed=2.seed3.log
-------------------------------------------------------------------------------------------------

=======  =========  =======  =======  =======  =======  ======  ======  ======  ======  ================  ========================  =================  ======
Restart  Last lane  Phase 0  Phase 1  Phase 2  Phase 3  Skew 0  Skew 1  Skew 2  Skew 3  Input delay (ns)  Frame to sample (cycles)  Lane latency (ns)  Result
=======  =========  =======  =======  =======  =======  ======  ======  ======  ======  ================  ========================  =================  ======
0        3          19.985   15.978   3.316    29.001   2.277   0.400   1.789   0.000   2.0               77                        40.107             pass
1        1          31.634   28.175   6.634    5.638    0.894   0.000   1.662   0.693   14.0              77                        28.933             pass
2        1          1.784    19.359   9.393    32.027   1.540   0.000   3.306   2.611   2.0               77                        49.749             pass
3        3          31.367   14.844   1.659    6.097    2.224   0.731   3.136   0.000   14.0              77                        51.011             pass
4        0          32.275   26.078   30.906   28.357   0.000   1.190   0.042   3.120   2.0               77                        36.833             pass
5        0          24.695   24.695   6.766    28.462   0.000   4.000   1.551   1.884   14.0              77                        32.413             pass
=======  =========  =======  =======  =======  =======  ======  ======  ======  ======  ================  ========================  =================  ======

pass  RTL: restart log bench/run.test=restart,*.log found
pass  RTL run.test=restart,seed=2.log: the bench ends with BENCH PASS
pass  RTL run.test=restart,seed=2.log: restarts 0 to 5 printed
pass  RTL run.test=restart,seed=2.log: frame-pulse-to-sample latency 77 to 77 core cycles over 6 restarts, spread 0, at most 0
pass  RTL run.test=restart,seed=2.log: longest lane latency 51.011 ns, at most 70.53
pass  RTL run.test=restart,seed=2.log: the bench's lane latency limit is 70.53 ns
pass  final netlist: restart log gatesim/final/run.test=restart,*.log found
pass  final netlist run.test=restart,seed=2.ones.log: the bench ends with BENCH PASS
pass  final netlist run.test=restart,seed=2.ones.log: restarts 0 to 5 printed
pass  final netlist run.test=restart,seed=2.ones.log: frame-pulse-to-sample latency 77 to 77 core cycles over 6 restarts, spread 0, at most 0
pass  final netlist run.test=restart,seed=2.ones.log: longest lane latency 51.011 ns, at most 70.53
pass  final netlist run.test=restart,seed=2.ones.log: the bench's lane latency limit is 70.53 ns
pass  final netlist run.test=restart,seed=2.seed1.log: the bench ends with BENCH PASS
pass  final netlist run.test=restart,seed=2.seed1.log: restarts 0 to 5 printed
pass  final netlist run.test=restart,seed=2.seed1.log: frame-pulse-to-sample latency 77 to 77 core cycles over 6 restarts, spread 0, at most 0
pass  final netlist run.test=restart,seed=2.seed1.log: longest lane latency 51.011 ns, at most 70.53
pass  final netlist run.test=restart,seed=2.seed1.log: the bench's lane latency limit is 70.53 ns
pass  final netlist run.test=restart,seed=2.seed2.log: the bench ends with BENCH PASS
pass  final netlist run.test=restart,seed=2.seed2.log: restarts 0 to 5 printed
pass  final netlist run.test=restart,seed=2.seed2.log: frame-pulse-to-sample latency 77 to 77 core cycles over 6 restarts, spread 0, at most 0
pass  final netlist run.test=restart,seed=2.seed2.log: longest lane latency 51.011 ns, at most 70.53
pass  final netlist run.test=restart,seed=2.seed2.log: the bench's lane latency limit is 70.53 ns
pass  final netlist run.test=restart,seed=2.seed3.log: the bench ends with BENCH PASS
pass  final netlist run.test=restart,seed=2.seed3.log: restarts 0 to 5 printed
pass  final netlist run.test=restart,seed=2.seed3.log: frame-pulse-to-sample latency 77 to 77 core cycles over 6 restarts, spread 0, at most 0
pass  final netlist run.test=restart,seed=2.seed3.log: longest lane latency 51.011 ns, at most 70.53
pass  final netlist run.test=restart,seed=2.seed3.log: the bench's lane latency limit is 70.53 ns
pass  frame-pulse-to-sample latency 77 to 77 core cycles over all 5 runs, spread 0, at most 0


9. Supply
=========

The power grid of run 28 is given in the following table. ``flow/pdn.tcl``
builds it in the floorplan, except the second M7 row. Each strap layer
carries pairs of one VDD and one VSS strap.

======  ==================  ==========  ================  ======================
Layer   Use                 Width (um)  VDD to VSS (um)   Pitch of a pair (um)
======  ==================  ==========  ================  ======================
M1, M2  cell rails          0.018                         0.54
M5      straps              0.120       0.072             5.4
M6      straps              0.288       0.096             5.4
M7      straps              0.544       0.352             10.8
M7      straps after route  0.544       0.352             3.6, where free
M8      mesh                2.000       1.000             6.2
M9      mesh, supply pins   2.000       1.000             6.2
======  ==================  ==========  ================  ======================

The second M7 row is added by the final stage (``flow/eco/eco_supply_m7.py``)
after detailed routing. It places straps 3.6 and 7.2 um beside each M7 strap
of the first row, cut short where a signal wire uses the column, and joins
each piece to the M6 and M8 straps of its net. In run 28 it added 197 pieces
(98 on VDD and 99 on VSS), 15.8 mm of strap and 5,603 via arrays. The SRAM
macros join the grid through M5 straps at a pitch of 2.7 um over their M4
supply pins. The supply pins of the block are the M9 straps of section 2.

The chip's bumps stand 50 um apart with VDD and VSS alternating, in an array of
8 columns by 2 rows centred on the core with no bump on its centre lines. Each
bump feeds the nearest M9 strap of its own rail at one point. The feed points
are given in the following table, as the sign-off configuration lists them.
They are generated by ``scripts/bump_sources.tcl`` from the floorplan.

=========  ===============================  ===============================
y (um)     VDD points, x (um)               VSS points, x (um)
=========  ===============================  ===============================
30.620     43.752, 142.952, 242.152,        90.352, 189.552, 288.752,
           341.352                          394.152
80.620     93.352, 192.552, 291.752,        40.752, 139.952, 239.152,
           390.952                          338.352
=========  ===============================  ===============================

Run 28's power and static drop are given in the following table. Sign-off
computed them at the typical corner (0.7 V) with the activity of the
testbench's workload run at the 0.9042 ns core period, and with ideal supplies
at the 16 feed points. Each 256x128 macro is counted at 2.0 mW and the 128x64
macro at 0.6 mW on top of its Liberty power.

==========================  ====================  ===========================================
Figure                      Run 28                Target
==========================  ====================  ===========================================
Power on the workload       68.8 mW
Clock network               12.2 mW
Registers and latches       15.9 mW
Logic                       22.8 mW
SRAM macros                 18.0 mW (estimate)
Static drop, VDD            1.46% (10.2 mV)       2% per rail
Static drop, VSS            1.79% (12.5 mV)       2% per rail
==========================  ====================  ===========================================

The worst VDD point is at (232.1, 99.6) um, at the clock tree's dummy load
clkload14, and the worst VSS point at (193.8, 91.3) um, at the core clock
buffer clkbuf_5_9__f_core_clk_regs. Run 24's block, which had no second M7
row, dropped 2.016% on VSS at that buffer. In run 10 the first row above each
macro bank had supply stacks only at the channels, up to 41 um apart, and VDD
dropped 2.35% there. The core straps now keep no halo above the macros. The
block's drop is counted from the feed points, so the drop of the chip's own
grid and bumps adds to it, and the chip's budget must share the limit between
the levels.


10. SRAM models
===============

The fakeram_256x128 and fakeram7_128x64 macros have a Liberty view at the
typical corner only. The constraints derate their cell delays by 10% early and
late, in place of views at SS and FF. Every figure that rests on them is an
estimate: the timing of every path to and from a macro at SS and FF, the
macro power of 18.0 mW in section 9, and the static drop that this power
feeds. The kit has no layout of these macros, so the flow's GDS holds them as
empty cells, and sign-off reads them as black boxes, taken as their LEF pins,
in DRC and LVS. The chip's own DRC and LVS see the same empty cells.


11. Hand-off views
==================

The hand-off views are built by ``make handoff`` from the routed database and
the committed constraints. They are listed in the following table with the use
that the chip team makes of each. In run 28 every view was written and read
back by ``make handoff`` without a warning, and every loaded net of the
netlist was annotated from the SPEF of each corner.

=============================  ================================================================  ==========================================
View                           How it is built                                                   Read by
=============================  ================================================================  ==========================================
GDS                            the flow's final stream of the routed block, with the SRAM        KLayout, for the chip's stream-out,
                               macros as empty cells                                             DRC and LVS
LEF abstract                   written from the routed database, with every signal pin,          OpenROAD, for the chip's floorplan,
                               obstructions on M1 to M7 and the M8 and M9 supply straps as pins  placement, power grid and routing
Liberty, per mode and corner   a timing model of func and of shift at SS and at FF, each         OpenSTA and OpenROAD, for timing at the
                               written in a session of its own                                   chip level, and synthesis of the chip
Netlist                        the final Verilog netlist of the routed block                     OpenSTA with the SPEF, for flat timing,
                                                                                                 and gate-level simulation
SPEF, per corner               parasitics extracted from the routed block at each corner         OpenSTA, for flat timing
SDC, per mode                  the constraints of func and of shift, each written to stand       OpenSTA, for the block's own timing,
                               alone                                                             and the chip's port budgets
=============================  ================================================================  ==========================================

The kit's extraction rules hold one model, so the SS and the FF SPEF are the
same file, and the corners differ only in the cells' Liberty views.

Each Liberty view is written in a session with one corner loaded, because a
session with several corners can give the fast view the slow corner's
clock-to-output delay, which would hide hold misses at the chip level. Flat
timing from the netlist and the SPEF of each corner checks the paths across
the boundary with the block's own clock tree.

The port timing that the chip sees is read from the Liberty views of run 28,
not from the database, by ``scripts/handoff/port_timing.tcl``. The func-mode
figures are given in the following tables, in ps, at the slow and the fast
corner. Setup and hold are the requirements at the input pin against the
clock pin named, for the worst bit of each group, and a negative setup lets
data arrive after the clock edge at the pin. Clock-to-output is read at
5 fF, for the longest and the shortest bit of the group. The shift-mode
tables are in ``build/handoff/port_timing.txt``.

Slow corner (SS):

======================  ============  ========  ========  ============  ==========  ==========
Group                   Input clock   Setup     Hold      Output clock  C-to-Q max  C-to-Q min
======================  ============  ========  ========  ============  ==========  ==========
lane0 data, ctrl        lane0_clk     -35.3     216.9     -             -           -
lane1 data, ctrl        lane1_clk     22.3      252.5     -             -           -
lane2 data, ctrl        lane2_clk     37.6      237.7     -             -           -
lane3 data, ctrl        lane3_clk     -31.4     216.2     -             -           -
frame_pulse             core_clk      -117.6    164.6     -             -           -
rpt_ready               core_clk      12.0      154.2     -             -           -
rpt_data, rpt_valid     -             -         -         core_clk      559.1       447.3
apb inputs              apb_clk       -25.5     227.0     -             -           -
apb outputs             -             -         -         apb_clk       606.7       465.9
scan_en, scan_in        6 clock pins  465.1     -         -             -           -
scan_out                -             -         -         3 clock pins  519.4       452.8
resets                  6 clock pins  -293.1    -         -             -           -
======================  ============  ========  ========  ============  ==========  ==========

Fast corner (FF):

======================  ============  ========  ========  ============  ==========  ==========
Group                   Input clock   Setup     Hold      Output clock  C-to-Q max  C-to-Q min
======================  ============  ========  ========  ============  ==========  ==========
lane0 data, ctrl        lane0_clk     -41.0     143.4     -             -           -
lane1 data, ctrl        lane1_clk     -8.1      151.8     -             -           -
lane2 data, ctrl        lane2_clk     -6.6      148.3     -             -           -
lane3 data, ctrl        lane3_clk     -38.9     139.7     -             -           -
frame_pulse             core_clk      -95.4     125.7     -             -           -
rpt_ready               core_clk      -32.6     122.3     -             -           -
rpt_data, rpt_valid     -             -         -         core_clk      348.1       269.7
apb inputs              apb_clk       -40.0     138.5     -             -           -
apb outputs             -             -         -         apb_clk       331.4       265.0
scan_en, scan_in        6 clock pins  360.2     -         -             -           -
scan_out                -             -         -         3 clock pins  311.1       260.1
resets                  6 clock pins  -172.5    -         -             -           -
======================  ============  ========  ========  ============  ==========  ==========
