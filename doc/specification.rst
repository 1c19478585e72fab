=========================
Ashtabula specification
=========================

Ashtabula is one PRACH detector slice of the satellite gNB payload processor.
It takes the PRACH-band samples of 16 beams (7.68 Msps each, 16-bit I and Q)
from the SerDes PCS on four 1.2288 Gb/s lanes, removes each beam's predicted
Doppler shift, and correlates every new sample with the samples one, two and
three 256-sample repetitions earlier. Each sample of each beam is one delay
hypothesis, searched over B = 3 x NUM_COLUMNS Doppler bins. At the end of a
search window the block reports the peak delay and bin of every beam on a
64-bit valid/ready port. Software sets it up over APB3.

The block is built in ASAP7 at a core clock of 1105.92 MHz, as one flat level
named ``ashtabula``, with eight 256x128 SRAM macros and one 128x64 SRAM macro.
The requirements give about 50,000 cells, and the synthesized size is given in
section 1.1. This document is the plan of the block and its
specification. What is seen at the ports and registers is given in full in the
Ashtabula interface document. The numbers and rules that verification needs are
stated here once, and the reference model in ``model/`` follows them bit for
bit.


1. Design
=========

1.1 Data flow
-------------

Samples pass through the units below in order. Every unit after the lane
alignment runs on core_clk and handles one sample of one beam per sample slot
of 9 core cycles.

::

    lane0..3 --> lane receivers --> lane alignment --> Doppler pre-compensation
                 (elastic buffers)  (release, slots)   (NCO, rotator, 8-bit)
                                                                |
    report port <-- report queue <-- peak tracker <-- lag correlator <--> repetition buffer
                                                      (sums, merge, rho)   (8 macros)
                                                            |
                                                   combiner columns, west and east

The units are listed in the following table with their sizes at
NUM_COLUMNS = 6. The cell counts are taken from the flow's synthesis report
(Yosys, hierarchical) of the current RTL.

================================  ====================  ===============  ==============================================================  ===============
Unit                              Module                Clock            Function                                                        Cells
================================  ====================  ===============  ==============================================================  ===============
Lane receiver (x4)                lane_receiver         laneN_clk, core  marker detection, 16 x 33 elastic buffer, Gray pointers,         1,736 each
                                                                         aligned sample register
Lane alignment                    lane_align            core_clk         search handshake, release register, lockstep read, slots        1,286
Doppler pre-compensation          doppler_precomp       core_clk         per-beam NCO, one complex rotator, requantization to 8 bits     9,371
Repetition buffer                 repetition_buffer     core_clk         8 x sram_256x128, gather and read registers                     5,067
Lag correlator centre             lag_correlator        core_clk         lag and energy sums, broadcast, merge, pass decision            9,167
Metric divider (x2)               metric_divider        core_clk         rho of the merged best bin                                      1,100 each
Combiner column (x NUM_COLUMNS)   combiner_column       core_clk         3 bins x 3 lags per hypothesis, magnitude, best bin             about 8,500 each
                                                                                                                                         (50,924 for 6)
Peak tracker                      peak_tracker          core_clk         per-beam peak over the search window, report words              2,419
Report queue                      report_queue          core_clk         sram_128x64, two prefetch registers, drop count                 758
APB slave                         apb_slave             apb_clk          APB3 slave, request side of the register crossing               314
Register file                     register_file         core_clk         acknowledge side of the crossing, registers                     1,083
Shared cells                      reset_sync,           each             reset synchronizers and fanouts, 128 ICGx1 clock gates,         444
                                  reset_fanout,                          two-flop synchronizers, SRAM wrappers, top-level cells
                                  clock_gate, sync_2ff
Total                                                                                                                                    89,977
================================  ====================  ===============  ==============================================================  ===============

NUM_COLUMNS is held in the package ``ashtabula_pkg`` and may be 6 to 10. The
plan put it at 8 (its size is given in section 11.1) and set it from the first
synthesis to the accepted count nearest the required 50,000 cells. The first synthesis,
at 8 columns, gave 127,303 cells, because the columns and the centre are
larger than planned. NUM_COLUMNS is therefore 6, the lowest accepted count,
which gives B = 18 bins. The planned size is corrected to the figures above.
The design is neither padded nor cut, and its total stays above the required
50,000 cells, which remains an open item. Every module reads NUM_COLUMNS
from the package, and nothing else in the design or in this document changes
with it except where B is named.

1.2 Rates
---------

16 beams at 7.68 Msps make 122.88 Msps, which is one sample every 9 core
cycles. One delay hypothesis is therefore searched over all B bins every 9
cycles. Column c owns bins 3c to 3c+2 and does one complex rotation per cycle,
so its 9 cycles cover its 3 bins and the 3 lags.


2. Clocks, rates and modes
==========================

The clocks are listed in the following table. All are asynchronous to each
other.

============  ===========  ==========  ================================================
Clock         Frequency    Period      Source and entry point
============  ===========  ==========  ================================================
core_clk      1105.92 MHz  0.9042 ns   payload synthesizer, south edge, centre
laneN_clk     30.72 MHz    32.552 ns   lane N's CDR, north edge at lane N (N = 0 to 3)
apb_clk       100 MHz      10.0 ns     system bus, west end
============  ===========  ==========  ================================================

One lane word period is exactly 36 core cycles, and one sample period (one
sample of each of the 16 beams) is 144 core cycles. The lane clocks must be
frequency-locked to core_clk / 36, so the elastic buffers take up lane phase
and skew only.

Two modes are timed. In ``func`` every clock port carries its own clock. In
``shift`` one 100 MHz test clock (``scan_clk`` in the constraints) drives all six
clock ports, scan_en is 1 and every clock gate is open. The chip selects the
test clock, so the block has no clock multiplexer.


3. Ports
========

The ports are listed in the following table by interface. N is 0 to 3 and W is
the die width. Input and output budgets are given for ``func`` mode.

==================  ===============================================  =====  ==========  ===========================  ===============================================
Interface           Ports                                            Dir    Clock       Edge                         Budget
==================  ===============================================  =====  ==========  ===========================  ===============================================
Lane N              laneN_clk                                        in                 north, x = (2N+1)W/8
Lane N              laneN_rst_n                                      in     async       north, x = (2N+1)W/8         asserted asynchronously
Lane N              laneN_data[31:0], laneN_ctrl                     in     laneN_clk   north, x = (2N+1)W/8         2.0 to 14.0 ns after the clock at the pin
Frame timing        frame_pulse                                      in     core_clk    south, centre                0 to 0.45 ns
Report              rpt_data[63:0], rpt_valid                        out    core_clk    south, centre                0 to 0.45 ns
Report              rpt_ready                                        in     core_clk    south, centre                0 to 0.45 ns
Core                core_clk                                         in                 south, centre
Core                core_rst_n                                       in     async       south, centre                asserted asynchronously
APB3                apb_clk                                          in                 west end
APB3                apb_rst_n                                        in     async       west end                     asserted asynchronously
APB3                apb_paddr[11:0], apb_psel, apb_penable,          in     apb_clk     west end                     0 to 4.0 ns
                    apb_pwrite, apb_pwdata[31:0]
APB3                apb_prdata[31:0], apb_pready, apb_pslverr        out    apb_clk     west end                     0 to 4.0 ns
Test                scan_en                                          in     static      west end                     held at 0 in func, 1 in shift
Test                scan_in[7:0]                                     in     scan_clk    west end                     shift mode only
Test                scan_out[7:0]                                    out    scan_clk    west end                     shift mode only
==================  ===============================================  =====  ==========  ===========================  ===============================================

laneN_ctrl is 1 for a control word (an idle or an alignment marker) and 0 for a
sample. Every input is driven by a BUFx4_ASAP7_75t_R and every output drives
5 fF. The lane budget counts from the lane clock at its pin, because the PCS
launches data and clock together. The other budgets count from the mean clock
arrival at the block's registers, because the neighbours' clock trees match
this block's insertion delay (section 11.3).

In ``shift`` mode every data port (scan_in, scan_out, laneN_data, laneN_ctrl,
frame_pulse, rpt_data, rpt_valid, rpt_ready and every apb_p port) has an input
and output budget of 0 to 2.0 ns against scan_clk, counted from the mean clock
arrival. scan_en and the six reset ports are static during shift. The sign-off
configuration holds the ports to these budgets.


4. Registers
============

All registers sit in the core domain and are reached over APB3 with a 12-bit
byte address and 32-bit data. They are listed in the following table. Every RW
register resets to 0 on core_rst_n and on no other reset.

==============  ==============  =============  ==================================================================================
Address         Name            Access         Fields
==============  ==============  =============  ==================================================================================
0x000           ID              RO             [31:0] 0x4153_4854
0x004           CONFIG          RO             [3:0] NUM_COLUMNS, [12:8] NUM_BINS
0x008           STATUS          RO, W1C        [0] aligned (RO), [1] align_error, [2] buffer_error, [3] report_dropped, [7:4] lane_in_reset (RO)
0x00C           DROP_COUNT      RO, W clears   [15:0] saturating count of dropped reports, any write clears it
0x010           THRESHOLD       RW             [11:0] T, the rho threshold in units of 1/4096
0x014           WINDOW_START    RW             [16:0] start of the search window after each frame pulse, at least 2
0x018           WINDOW_LENGTH   RW             [16:0] length of the search window, 0 for no window
0x01C           REQUANT_SHIFT   RW             [3:0] extra right shift of the requantizer
0x100 + 4b      NCO_FREQ[b]     RW             [31:0] frequency word of beam b, b = 0 to 15
==============  ==============  =============  ==================================================================================

Any other address completes with PSLVERR and has no effect. The outcome of
requests that meet on one register or resource is given in the Ashtabula
interface document, section Requests that meet.


5. Beam schedule and sample stream
==================================

5.1 Lane words
--------------

Each lane word is 33 bits, {ctrl, data}. A sample word has ctrl = 0, with I in
data[31:16] and Q in data[15:0], both two's complement. The alignment marker is
ctrl = 1 with data = 0x4D41_524B. Every other control word (the PCS sends idles,
0x4944_4C45) is handled alike.

Word k after lane N's marker (k = 0 for the first) carries beam 4N + (k mod 4)
at sample index n = k div 4. A control word after the marker enters the data
path as a zero sample.

5.2 Lockstep read and slots
---------------------------

After the release, the core reads one word from all four elastic buffers
together every 36 core cycles. The first read is in the release cycle and has
k = 0. The aligned sample register of each lane receiver loads that lane's
word at the end of the read cycle, and two carry stages bring the four words to
the centre. Lane N's word is issued in sample slot N of the word period,
9N + 3 cycles after the aligned sample registers load, so the beams follow each
other in the order of the following table, which repeats every 144 cycles.

=========================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Strobe in the period        0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15
=========================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Beam                        0   4   8  12   1   5   9  13   2   6  10  14   3   7  11  15
Beam group (beam div 8)     0   0   1   1   0   0   1   1   0   0   1   1   0   0   1   1
=========================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

A sample period starts at the strobe of beam 0. Every strobe carries its beam
and its 24-bit sample index n, which counts sample periods from the release and
wraps at 2^24. Between units the stream is a one-cycle strobe, exactly one every
9 cycles while aligned and none otherwise. Every unit has a fixed latency, so
each hypothesis reaches the peak tracker a fixed number of cycles after its
lockstep read, and that number is the same after every release. The stream
latency is given in the following table, in core cycles after the read cycle
(cycle 0) of lane N's word, at NUM_COLUMNS = 6.

=============================  ==========================  ===========
Strobe                         Unit latency                Cycle
=============================  ==========================  ===========
aligned sample registers       loaded at the end of        1
hold the word                  cycle 0
smp_valid                      issue in slot N             9N + 4
x_valid                        14                          9N + 18
r_valid                        4                           9N + 22
p_valid                        43 + WEST_COLUMNS = 46      9N + 68
report written                 3                           9N + 71
rpt_valid, empty queue         3                           9N + 74
=============================  ==========================  ===========

Per-beam state (phases, frequency words, sums, peaks) lives in circular
16-stage registers that advance once per strobe. The head stage always belongs
to the beam of the strobe being processed, and no unit reads per-beam state
through a beam-indexed multiplexer.

5.3 Repetition buffer
---------------------

The eight 256x128 macros hold the last four repetitions of every beam. The map
is given in the following table. Fields are kept in arrival order, so the
gather and read registers are plain 16-bit shift registers.

======================  =======================================================================
Item                    Rule
======================  =======================================================================
Beam group g            beam div 8 (group 0 is lanes 0 and 1, group 1 is lanes 2 and 3)
Repetition slot s       (n div 256) mod 4
Macro                   4g + s
Address                 n mod 256
Field p, [16p+15:16p]   beam 8g + (p div 2) + 4(p mod 2), the p-th of the group to arrive, I in [16p+15:16p+8]
======================  =======================================================================

Each group reads address n mod 256 from its four macros on one fixed cycle of
each sample period, which gives x(n-256), x(n-512), x(n-768) and x(n-1024) for
its eight beams. It writes its eight new samples into slot s(n) on another
fixed cycle, over x(n-1024) after that has been read. The cycles are given in
the following table, counted from the beam-0 strobe at the repetition buffer's
input (cycle 0). The unit delays the stream by 4 cycles, so a group that reads
in the cycle after its first sample arrives still has the read data in its
registers before that sample leaves.

=========  ============  ===========  ============  ====================
Group      Macros        Read cycle   Write cycle   Samples arrive
=========  ============  ===========  ============  ====================
0          0 to 3        1            118           0, 9, 36, ... 117
1          4 to 7        19           136           18, 27, 54, ... 135
=========  ============  ===========  ============  ====================

No macro is read and written in one cycle, and an assertion in the RTL checks
this. Each macro is clocked only in a cycle in which it is read or written
(section 11.4).


6. Numerics
===========

This section defines every arithmetic step exactly. The model, the RTL and the
testbench follow it bit for bit. ">>>" is an arithmetic right shift (floor
division by a power of two), and all products and sums are exact unless a
width is stated.

6.1 Doppler pre-compensation
----------------------------

Each beam b has a 32-bit frequency word F_b (register NCO_FREQ[b]) and a 32-bit
phase P_b. The phases are cleared by the release and the frequency words are
not (section 8.3). For each sample x = (x_i, x_q) of beam b, with 16-bit
two's-complement parts:

1. a = P_b[31:22], a 10-bit angle. After use, P_b = (P_b + F_b) mod 2^32.
2. c = COS[a] and s = SIN[a] from 1024-entry tables, where
   COS[a] = floor(32767 cos(2 pi a / 1024) + 0.5) and
   SIN[a] = floor(32767 sin(2 pi a / 1024) + 0.5). Both lie within +-32767.
3. y_i = x_i c + x_q s and y_q = x_q c - x_i s, which rotates the sample by
   exp(-j 2 pi a / 1024). Both are exact (33 bits suffice).
4. With t = 15 + REQUANT_SHIFT (REQUANT_SHIFT from 0 to 15),
   z = (y + 2^(t-1)) >>> t for each part, which rounds half up.
5. z is saturated to -127 to +127. The output sample is x = (z_i, z_q), 8 bits
   each. -128 never occurs, so ``|x|^2`` is at most 32,258.

A frequency word F removes a Doppler shift of F / 2^32 cycles per sample, which
is F x 7.68 MHz / 2^32 (1.788 mHz per unit).

6.2 Repetition masking
----------------------

The repetition buffer delivers x(n), x(n-256), x(n-512), x(n-768) and x(n-1024).
A saturating repetition count, shared by all beams and cleared by the release,
forces x(n-256j) to zero while n < 256j, for j = 1 to 4. Samples from before
the release, from an earlier link session or from power-up therefore never
enter a sum, and the sums are exact from the first sample.

6.3 Running sums
----------------

For every beam the lag correlator keeps three lag sums and two energy sums,
cleared by the release:

::

    S_k(n) = S_k(n-1) + x(n) conj(x(n-256k)) - x(n-256) conj(x(n-256-256k))    k = 1, 2, 3
    E(n)   = E(n-1)   + |x(n)|^2   - |x(n-256)|^2
    F(n)   = F(n-1)   + |x(n-256)|^2 - |x(n-1024)|^2

where x conj(y) = (x_i y_i + x_q y_q) + j (x_q y_i - x_i y_q). S_k and E cover
the last 256 samples and F the 768 samples before them. The sums are exact and
never saturate. Their widths follow from ``|x|^2 <= 32,258`` and are given in the
following table.

==============  ===============  ================================  ==================
Quantity        Width            Largest magnitude                 Bound
==============  ===============  ================================  ==================
S_k re, im      25 bits signed   256 x 32,258 = 8,258,048          2^24 = 16,777,216
E               24 bits          8,258,048                         2^24
F               26 bits          768 x 32,258 = 24,774,144         2^26 = 67,108,864
TEF             50 bits          about 6.1 x 10^14                 2^50
C re, im        26 bits signed   about 2.48 x 10^7                 2^25
M               51 bits          about 6.1 x 10^14                 2^51
==============  ===============  ================================  ==================

6.4 Threshold product
---------------------

The threshold product is TEF = (3 T E F) >> 12, where T is THRESHOLD[11:0].
A bin passes when its magnitude exceeds TEF, which is the same as
rho > T / 4096 up to the floor. The product is not formed in the RTL. The
centre keeps E and F, broadcasts only the lag sums, and decides the pass of the
merged best bin after the division of section 6.6 as 4096 M > T x 3 E F, which
gives the same result for every integer M.

6.5 Combiner
------------

B = 3 x NUM_COLUMNS. For bin b (0 to B-1) and lag k (1 to 3), m = (b k) mod B
selects the twiddle W_m = (wr, wi), with

::

    wr = floor(1024 cos(2 pi m / B) + 0.5)
    wi = floor(1024 sin(2 pi m / B) + 0.5)          12 bits signed

The column rotates and sums exactly, then drops 10 bits:

::

    rot_k  = (Sr wr + Si wi) + j (Si wr - Sr wi)      = S_k exp(-j 2 pi m / B)
    C_full = rot_1 + rot_2 + rot_3
    C      = C_full >>> 10                            (re and im each, floor)
    M_b    = Cr^2 + Ci^2                              (51 bits unsigned)

A preamble that drifts by a phase of 2 pi b / B per repetition after the
pre-compensation peaks in bin b. One bin is 1/(256 B) cycles per sample, which
is 1,667 Hz at B = 18. The twiddles for any B are produced by the model's
twiddle generator, which also writes them into the RTL package of twiddles.

Within a hypothesis every bin shares E and F, so bins are ranked by M_b. The
best bin is the one with the largest M_b, and of equal M_b the lowest b. The
comparison runs along each side's column chain outward and the two sides meet
at the centre. Columns 0 to WEST_COLUMNS - 1 (WEST_COLUMNS = ceil(NUM_COLUMNS /
2)) form the west side and the rest the east side. Only magnitudes are
compared, so the tie rule is kept by the direction of each compare, as given in
the following table.

====================================  ===============================================
Compare                               The later or outer candidate wins when its M is
====================================  ===============================================
within a column, bin 3c+1 then 3c+2   larger
west chain, outward to column 0       larger or equal (it holds the lower bins)
east chain, outward to the last       larger
merge at the centre, east against     larger
west
====================================  ===============================================

When NUM_COLUMNS is odd the shorter side has one more return stage, so both
sides arrive in one cycle.

6.6 Normalization
-----------------

The hypothesis passes when M_best > TEF, strictly, so silence (M = TEF = 0)
never passes. Its metric is

::

    rho = min(4095, floor(4096 M_best / (3 E F)))        12 bits, 0 when E F = 0

By the Cauchy-Schwarz inequality, C_b = sum over i in the last 256 samples of
x(i) conj(y_b(i)), with y_b(i) = sum over k of x(i-256k) exp(+j 2 pi b k / B),
so ``|C_b|^2 <= E sum |y_b(i)|^2 <= 3 E F`` for exact twiddles and any input. rho is
therefore a normalized metric between 0 and 1 (4096), and a clean repeated
preamble reaches 1. The twiddles are rounded to 1/1024, which raises the bound
by the largest ``|W_m|^2 / 2^20``, that is by 1.0003 at B = 18 and 24 and by at
most 1.0011 at B = 21, 27 and 30. The floor of C adds less than one unit to
each part. The unclamped value can therefore exceed 4096 by a few units at
most, and the clamp at 4095 covers it. The model checks this bound on random
and on worst-case periodic input.

6.7 Report energy
-----------------

The report carries E at the peak in a 16-bit floating form. When E < 1024 the
exponent is 0 and the mantissa is E. Otherwise the exponent is
floor(log2 E) - 9 (1 to 14) and the mantissa is E >> exponent (10 bits, top bit
1).


7. Search window, peak and report
=================================

7.1 Search window
-----------------

The search window is set by WINDOW_START and WINDOW_LENGTH, in sample indices
after each frame pulse, and is latched once per pulse for all 16 beams. The
latch (window_latch) happens with the release and one core cycle after every
registered frame pulse while aligned. Each latch gives a window base,
window_base, which is the sample index n of the first lockstep read with
k mod 4 = 0 in a cycle after the registered pulse. It is 0 for the release,
whose own read has k = 0. A payload that sends its pulses a whole number K of
sample periods apart, as the frame timing does, gets window_base = p K for the
p-th pulse after the releasing one.

With ws = (window_base + WINDOW_START) mod 2^24, a hypothesis of sample index n
lies in the window when d = (n - ws) mod 2^24 < WINDOW_LENGTH. d is the delay
reported for it. WINDOW_START must be at least 2, so that no hypothesis of a
new window has reached the peak tracker before its latch. The read of index
window_base comes no earlier than the latch cycle, so the first hypothesis of
the window reaches the peak tracker at least 2 x 144 + 68 = 356 core cycles
after the latch (section 5.2). WINDOW_LENGTH = 0
means no window and no report. A latch before the cycle in which a window's
report is written closes that window without a report, so WINDOW_START +
WINDOW_LENGTH + 2 must be at most the pulse interval in sample periods.

7.2 Peak, ties and plateaus
---------------------------

Each beam keeps one peak per window. The rules are given in the following
table, in the order in which they apply.

=====  ================================================================================================
Rule   Content
=====  ================================================================================================
1      Only hypotheses in the window with pass = 1 compete. Ranking is by rho, never by M.
2      Within one hypothesis the best bin is the largest M_b, and of equal M_b the lowest b (section 6.5).
3      A later hypothesis replaces the peak only when its rho is strictly larger.
4      At the hypothesis with d = WINDOW_LENGTH - 1 the beam writes one report and its window closes.
5      A latch replaces every open window, which closes without a report.
=====  ================================================================================================

Rule 3 makes the reported delay the first point of a plateau of equal rho. A
preamble whose cyclic prefix of P samples starts at sample p0 is periodic from
p0 to p0 + P + 1023, so the P + 1 hypotheses from n = p0 + 1023 to
n = p0 + P + 1023 see a whole repeated sequence and all reach rho = 4095. The
report gives n = p0 + 1023, whose 1024-sample span starts with the prefix, and
the delay is repeatable to the sample.

Rule 2 settles real-valued input. Its lag sums are real, so bins b and B-b have
equal magnitude whenever the floor of C is exact, and the lower bin is
reported.

7.3 Report word
---------------

Every beam writes one report per closed window, so a window gives 16 reports.
Reports of one sample index leave in strobe order (beam 0, 4, 8, 12, 1, ...).
The report word is laid out as in the following table.

=============  ========  ==========================================================
Field          Bits      Content
=============  ========  ==========================================================
beam           [63:60]   beam number
detected       [59]      1 when some hypothesis in the window passed
bin            [58:54]   best bin of the peak
delay          [53:37]   d of the peak, 0 to WINDOW_LENGTH - 1
rho            [36:25]   rho of the peak
exponent       [24:19]   energy exponent of E at the peak (section 6.7)
mantissa       [18:9]    energy mantissa of E at the peak
spare          [8:0]     0
=============  ========  ==========================================================

When detected is 0, bin, delay, rho, exponent and mantissa are 0. A window
longer than 65,536 samples gives delays that use bit 16 of the field.

7.4 Report queue
----------------

Reports wait in a single-port 128x64 macro followed by two prefetch
registers, which drive rpt_data and rpt_valid. The queue holds 128 reports in
all, counting the two prefetch registers. A write has priority over a read
of the macro in one cycle. A report that arrives while the queue is full is
dropped, which sets STATUS.report_dropped and increments DROP_COUNT (16 bits,
saturating). At most one report is written per 9-cycle slot, and a window's
16 reports take 16 slots.


8. Lane receivers and the release
=================================

8.1 Lane receiver
-----------------

Each lane receiver compares the word at its port with the marker code before
the capturing edge, since the 14 ns input delay leaves about 17.5 ns of the
lane period for the compare. It then writes every word after the marker
straight from the port into a 16-word by 33-bit elastic buffer clocked by
laneN_clk. The marker itself is not written. The write pointer crosses to
core_clk as a 5-bit Gray count through two flops, and the read pointer returns
the same way. The Gray registers feed the first synchronizer flop with no logic
between. A lane whose buffer is full, judged against its own copy of the read
pointer, stops writing. Overflow is judged on the core side from the
synchronized write pointer. While the core reads once per word period, the
lane's copy of the read pointer is up to two reads behind the core's, so a
full buffer shows the core a level of 14 or 15 while aligned.

8.2 Search handshake
--------------------

The core drives one search level to all four receivers, and each receiver
returns a stopped level. Both cross through two-flop synchronizers. The
alignment states are given in the following table.

========  ==========  ========================================================  ==========================================================
State     search      Lanes                                                     Left when
========  ==========  ========================================================  ==========================================================
SEARCH    1           stop writing and clear the write pointer, then stopped    all four lanes show stopped and none is in reset (to ARMED)
ARMED     0           lower stopped, look for a new marker, then write          the registered frame pulse, an overflow or a lane reset
ALIGNED   0           write one word per lane cycle                             a buffer error, a lane reset or a core reset (to SEARCH)
========  ==========  ========================================================  ==========================================================

A lane that sees search stops writing and clears its write pointer at its next
edge, and raises stopped one lane cycle after the pointer is clear, so the core
never sees stopped ahead of the cleared pointer. The core clears its read
pointers while search is 1. Search is held until all four lanes show stopped,
so no lane can keep an alignment from before the search. A lane accepts a
marker only after search has fallen and its own stopped has fallen. The core
enters SEARCH at the end of a core reset, when any lane is in reset, and after
a buffer or alignment error.

8.3 Release
-----------

frame_pulse is sampled at every core edge, and each cycle in which it is high
counts as one pulse. The payload drives it for one core cycle per frame. Let
edge 0 be the core edge that registers the pulse. The outcome is as follows:

* In ARMED, when every lane's level (synchronized write pointer minus read
  pointer) is at least 1 in the cycle after edge 0, the release register is 1 in
  the cycle after edge 1. That cycle is the release cycle. It makes the first
  lockstep read, clears every per-beam ring of sums, phases and peaks, the
  repetition count and the windows, and latches the first window. The aligned
  sample registers, one beside each lane's buffer, load word 0 of every lane at
  edge 2, and two register stages carry the words to the centre.
  The release keeps the NCO frequency words. They sit in a ring of 16 words,
  each tagged with its beam, that turns once a cycle while the block is not
  aligned until beam 0's word is at its head and then stays there, so the
  release finds every word in place for the first strobe. A register write
  finds its word by tag and is kept even in a cycle in which the ring turns.
* In ARMED with some lane at level 0, or in SEARCH, the pulse sets
  STATUS.align_error and the block goes to (or stays in) SEARCH. The next
  release then needs a new marker on every lane.
* In ALIGNED the pulse latches a new window (section 7.1).

While armed, a lane at level 16, and while aligned, a lane at level 14 or more
(overflow) or at level 0 at a read (underflow), sets STATUS.buffer_error and
the block returns to SEARCH. An aligned lane holds at most eight words. A lane reset returns it to SEARCH without an error flag.

The time from edge 0 to the aligned sample is two core cycles at every release,
so the frame-pulse-to-sample latency never changes between link restarts.

8.4 Frame-pulse window
----------------------

The lane latency is the time from the last lane's word 0 at its port to the
core edge that loads the aligned sample registers. It must be at most
2 x 32.552 + 6 x 0.9042 = 70.53 ns. Let t_M be the laneN_clk edge, at the last
lane's clock pin, that captures its marker. The PCS launches word 0 at that
edge, and word 0 is at the port from t_M + d, where d is the input delay (2.0 to
14.0 ns). The receiver writes word 0 at the next lane edge. The following table
derives the earliest core edge 0 at which the release still sees that word,
taking every term at its limit at the slow corner.

==============================================================  ==========  ============
Step                                                            Time        After t_M
==============================================================  ==========  ============
word 0 written, at the next lane edge                           32.552 ns   32.552 ns
lane clock insertion at the write pointer register (at most)    0.365 ns    32.917 ns
Gray pointer from launch to first synchronizer flop (at most)   0.600 ns    33.517 ns
setup of the first flop                                         0.030 ns    33.547 ns
first flop, one core period if the edge before was too close    0.904 ns    34.451 ns
second flop                                                     0.904 ns    35.355 ns
==============================================================  ==========  ============

The release decision reads the level straight from the second synchronizer
flop: each receiver compares the synchronized Gray write pointer with its Gray
read pointer beside the synchronizer and sends the not-empty and full results
to the release register. Edge 0 may therefore be the edge that loads that
flop. Every register added between the synchronizer and the release decision
would move the earliest end by one core period. The latest end is set by the
budget, since the aligned sample loads two cycles after edge 0. Both ends are given in the following
table, with core edges taken at the mean clock arrival at the core registers.

============  ===================================  ================================================
End           Edge 0 after t_M                     Reason
============  ===================================  ================================================
Earliest      35.36 ns                             word 0 seen through both synchronizer flops
Latest        d + 70.53 - 1.81 = d + 68.72 ns      lane latency of 70.53 ns, 70.72 ns at d = 2.0 ns
============  ===================================  ================================================

The window is 35.36 ns wide at the minimum input delay. The frame timing does
not know the lane phase. Let the nominal frame timing F0 of the last lane be
the earliest instant at which its word 0 can be launched, so that a random lane
phase gives t_M anywhere from F0 to F0 + 32.552 ns. The frame pulse must then
be registered by an edge 0 within the following bounds, whatever the phase.

============  =============  ===================================================
End           Edge 0         Derivation
============  =============  ===================================================
Earliest      F0 + 67.91 ns  last possible t_M (F0 + 32.552 ns) plus 35.36 ns
Latest        F0 + 70.72 ns  first possible t_M (F0) plus 70.72 ns at d = 2.0 ns
============  =============  ===================================================

This leaves 2.81 ns, at least three core edges, for the frame timing's own
error, and the payload aims at F0 + 69.3 ns. The other three lanes may be up to
four words ahead of the last one. The earliest lane then holds at most seven
words at the release, well within its 16. After a release a lane may fall
behind by at most edge 0 - t_M - 34.46 ns (0.90 ns with the pulse at the
earliest end of its window, 2.29 ns at the payload's aim of F0 + 69.3 ns). A
lane that falls further behind ends the alignment with buffer_error. In RTL
simulation, with ideal clocks and no wire delay, the earliest end is 34.35 ns
after t_M, so the same bounds hold there with more room.

The testbench derives frame_pulse from its own frame-timing counter, never from
the lane data. It measures the lane latency as the time from word 0 at the last
lane's port to edge 0 plus two core periods.


9. Resets
=========

9.1 Reset structure
-------------------

The six reset ports are active low and asserted asynchronously. Each feeds one
reset synchronizer in its own domain (two flops, asynchronous assertion,
synchronous release), whose output drives a flop named port_enable. port_enable
gates the domain's port handshakes: rpt_valid and the acceptance of rpt_ready in
the core domain, apb_pready in the APB domain, and each lane buffer's write
enable. port_enable in turn drives one flop per unit, whose output is that
unit's synchronous reset. The handshakes therefore drop at a clock edge, and
the logic behind them is reset one cycle later. The two synchronizer flops of
each domain are the only flops with an asynchronous reset, and the only ones
outside the scan chains.

9.2 Reset sequence
------------------

The sequence in each domain is given in the following table, in edges of that
domain's own clock. At assertion, edge 1 is the first edge after the reset port
falls. At release, edge 1 is the first edge at which the first synchronizer
flop captures the high level. A release that meets edge 1 within the flop's
recovery window is captured one edge later, and every release figure then moves
by one.

==========  ==========================================================  ================================================
Edge        After assertion                                             After release
==========  ==========================================================  ================================================
at once     synchronizer output falls
1           port_enable falls, the last transfer can complete           first synchronizer flop rises
2           unit resets fall                                            synchronizer output rises
3           unit flops take their reset values                          port_enable rises, units still held in reset
4           (held as long as the port is low)                           unit resets rise
5                                                                       first edge of normal operation
==========  ==========================================================  ================================================

port_enable samples a level that falls asynchronously. If the reset meets
edge 1 within its setup window, port_enable falls at edge 2 instead, and a
transfer can still complete at edge 2. Both sides of the port see the same
outcome in either case, because the handshake changes only at edges.

9.3 Each reset alone
--------------------

What a reset of one domain alone does is given in the following table.

=============  ========================================================================  ==============================================================
Reset          Clears                                                                    Ports while asserted
=============  ========================================================================  ==============================================================
core_rst_n     every register (NCO words included), the report queue and its drop        rpt_valid 0, rpt_ready ignored, frame_pulse ignored, every APB
               count, the alignment (SEARCH, search to all lanes), the read pointers     access answered at once with PSLVERR
apb_rst_n      the APB slave and its side of the request crossing, no register           apb_pready 0, no access completes
laneN_rst_n    lane N's write pointer and state, and the alignment of all four lanes     lane N writes nothing, STATUS.lane_in_reset[N] is 1
               (SEARCH, without an error flag)
=============  ========================================================================  ==============================================================

Sums, phases, peaks and windows are not reset. They are cleared by the next
release, and no strobe runs between. An APB access in progress when core_rst_n
is asserted completes with PSLVERR or normally, and every register ends at its
reset value in both cases. A write in progress when apb_rst_n is asserted is
performed once or not at all, and its completion is not signalled.

While either side of the register crossing is in reset, the acknowledge toggle
in the core copies the synchronized request toggle, and the APB slave does not
change its request toggle while the core is not ready. Both toggles therefore
agree at release without a round trip, and no request is left pending. A
request that reaches the register file while it is in reset is dropped, and its
access ends with PSLVERR.

9.4 Minimum length and first accepting cycle
--------------------------------------------

Each reset must be held for the minimum length in the following table, with its
own clock running from before the release until edge 5 after it. The length
covers the crossings that must see the reset. The table also gives the first
cycle in which each port accepts a transfer after release.

=============  ==============================  =================================================================================================
Reset          Minimum length                  First accepting cycle after release
=============  ==============================  =================================================================================================
core_rst_n     32 core cycles (28.9 ns)        a frame pulse sampled at core edge 4 or later is acted on, and one sampled at edge 3 or earlier is
                                               ignored. The report queue is empty, so rpt_valid stays 0 until the first report of a new window.
                                               APB accesses get PSLVERR until port_enable's rise reaches the APB side, at most 3 core plus 3 APB
                                               cycles (33 ns), and are performed from then on with the wait states of a running core
apb_rst_n      2 APB cycles (20 ns)            an access whose setup cycle ends at APB edge 5 is the first taken. It completes at edge 6 with an
                                               error response or at edge 9 as a register access. An access held over the release waits with
                                               apb_pready 0 and is taken at edge 5
laneN_rst_n    2 lane cycles (65.1 ns)         the first marker accepted is the one captured at lane edge 9 (the lane port is closed before)
=============  ==============================  =================================================================================================

The core reset length is set by the register crossing. Until the core's
in-reset level has crossed to the APB side, which takes up to two APB cycles
after port_enable falls, the slave can still send a request. That request must
reach the register file while the register file is still in reset, so that it
is dropped and not performed after the release. At the crossing bounds of
section 10 this needs 20 ns plus four core cycles (23.6 ns). The stated 32 core
cycles also let the acknowledge cross back before the APB side sees the
release, so the first access after it has no extra wait state.

The APB reset returns the request toggle to 0 at APB edge 3 after assertion
(edge 4 if the assertion meets edge 1's setup window). The core must see that
value while it still sees the APB side in reset, so the toggle must settle at
least one APB cycle before port_enable rises at edge 3 after release. Two APB
cycles give that. The lane resets are seen in the core domain within three core
cycles, so their length is set by their own synchronizer.

frame_pulse is registered at the port by a flop without reset. lane_align
leaves reset at edge 4, so a pulse registered at edge 4 is acted on at edge 5.
It finds the alignment in SEARCH and sets STATUS.align_error.

The lane figure holds for a lane reset alone, with the other lanes stopped. The
lane leaves reset at edge 4 with search already high, raises stopped at edge 5,
the core arms within a few core cycles, the lane sees search low at edge 7,
lowers stopped at edge 8 and accepts a marker at edge 9. A marker at an earlier
edge is ignored and the lane keeps waiting. After a core reset, or after any
combination of resets, a marker that reaches its port at least 12 lane word
periods (391 ns) after the last reset port has risen is accepted. After an
align_error or a buffer_error, a marker that reaches its port at least 12 lane
word periods (391 ns) after the error is accepted.


10. Crossings
=============

Every signal that crosses between clocks is listed in the following table.
Each set_max_delay is at most one core period (0.9042 ns).

==============================  ==========================  ========================================================  ============================================
Crossing                        From, to                    Scheme                                                    Bound
==============================  ==========================  ========================================================  ============================================
Write pointer (x4)              laneN_clk to core_clk       two-flop synchronizer on a 5-bit Gray count               600 ps launch to first flop, 250 ps bit to bit
Read pointer (x4)               core_clk to laneN_clk       two-flop synchronizer on a 5-bit Gray count               600 ps launch to first flop, 250 ps bit to bit
Buffer words (x4)               laneN_clk to core_clk       held while the synchronized write pointer covers them     one core period
Search level (x4)               core_clk to laneN_clk       two-flop synchronizer                                     one core period
Stopped level (x4)              laneN_clk to core_clk       two-flop synchronizer                                     one core period
Lane in reset (x4)              laneN_clk to core_clk       two-flop synchronizer                                     one core period
Register request, address,      apb_clk to core_clk         toggle through two flops, address and data held           one core period
data
Register acknowledge, read      core_clk to apb_clk         toggle through two flops, read data held                  one core period
data
Core in reset                   core_clk to apb_clk         two-flop synchronizer                                     one core period
APB in reset                    apb_clk to core_clk         two-flop synchronizer                                     one core period
Reset ports (x6)                each port to its domain     reset synchronizer                                        one core period
==============================  ==========================  ========================================================  ============================================

The Gray bounds and skew are measured by the project's own script from
extracted parasitics at both corners. The synchronizers are exactly two flops
deep, because the lane latency budget of section 8.4 has no room for a third.


11. Floorplan and clocking
==========================

11.1 Outline
------------

The outline follows from the synthesized cell area and the 11,597 um2 of
macros at the required starting utilization of 54%, with a 4:1 aspect ratio.
The macro area is eight 256x128 macros of 16.72 by 84 um (11,236 um2) and one
128x64 macro of 16.72 by 21.6 um (361 um2). The sizes are given in the
following table. The built outline was derived from the synthesized netlist
of the RTL freeze, with its core snapped to the placement rows, and the flow
now takes it as given (die 432.989 by 111.247 um, core 428.922 by 106.920 um).

==========================  ===========  ===========  =============  ==================
Case                        Cells        Cell area    Core area      Core outline
==========================  ===========  ===========  =============  ==================
Plan at NUM_COLUMNS = 8     66,000       10,000 um2   39,994 um2     400 by 100 um
Required size               50,000       7,580 um2    35,510 um2     377 by 94 um
Built at NUM_COLUMNS = 6    89,977       13,237 um2   45,839 um2     428.8 by 106.9 um
==========================  ===========  ===========  =============  ==================

Core area is (cell area + 11,597) / 0.54, the width is 2 sqrt(area) and the
height is a quarter of the width. The macros take 25% of the built core.

11.2 Regions
------------

The 256x128 macros stand upright (R0 or MY), flush with the south core edge,
in two banks of four. Bank A holds beam group 0 west of the centre and bank B
holds group 1 east of it. In each bank the macros stand in pairs with their pin
edges facing, and the channel between a pair holds its read registers, write
drivers, clock gates, control and the hold buffers that the macros' 50 ps hold
needs. Rotated macros are not used, because their M4 pins and power straps
would run against the preferred direction. Each channel is sized from the
macros' pin count for half occupancy, and the banks are centred at 27% and 73%
of the core width. The regions are given in the following table, west to east,
for the built core of 428.8 um.

==========  =========  =========  =============================================================================================
Region      Share      Width      Contents
==========  =========  =========  =============================================================================================
West end    17.4%      74.7 um    APB slave and crossing, register file, lane 0 receiver at the north, west combiner columns
Bank A      19.2%      82.2 um    four 256x128 macros (66.9 um), two channels of 6.6 um and 2.0 um between the pairs,
                                  lane 1 receiver in the north band
Centre      26.8%      115.1 um   release, pre-compensation, lag correlator, merge, normalization, peak tracker, report queue
                                  with its 128x64 macro at the south edge
Bank B      19.2%      82.2 um    four 256x128 macros and two channels, lane 2 receiver in the north band
East end    17.4%      74.7 um    lane 3 receiver at the north, east combiner columns
==========  =========  =========  =============================================================================================

The north band is the 22.9 um above the banks. The plan put the receivers of
lanes 1 and 2 there, to carry the lane words to the centre. The lag sums are
broadcast from the centre outward, one register stage per column, and each
side's best bin returns to the centre over a fixed number of register stages.
The broadcast and the return cross the banks with a register on each side.

11.2.1 As placed
~~~~~~~~~~~~~~~~

The macros stand as planned. The logic is placed freely by the global placer,
with no region or fence, and it departs from the plan in three places. The
pre-compensation sits at the west end instead of the centre, the receivers of
lanes 1 and 2 sit at the strip ends next to those of lanes 0 and 3 instead of
above the banks, and the combiner columns fill the north band and the east end
as well as the centre. Where each unit's cells lie in run 11's placement is
given in the following table, from ``scripts/placed_figures.tcl`` on the placed
database, as the span that holds the middle 80% of its cells along the strip
and its mean height.

==============================  ======  ===================  ===========
Unit                            Cells   x, 10% to 90% (um)   Mean y (um)
==============================  ======  ===================  ===========
APB slave                       322     3.0 to 9.6           55.2
Register file                   1,111   9.5 to 56.1          44.1
Pre-compensation                8,422   15.3 to 50.5         52.0
Lane 0 receiver                 1,822   35.4 to 55.1         96.1
Lane 1 receiver                 1,822   64.7 to 84.2         97.2
Peak tracker                    2,422   66.4 to 207.6        32.2
Alignment                       1,315   56.4 to 278.1        75.7
Repetition buffer               5,827   95.3 to 336.0        32.3
Lag correlator centre           11,358  171.2 to 310.0       59.4
Report queue                    761     211.0 to 228.9       9.1
Combiner columns 0 to 5         51,613  98.0 to 422.5        33.6 to 96.6
Lane 2 receiver                 1,822   376.5 to 390.2       89.9
Lane 3 receiver                 1,825   394.9 to 411.7       94.5
==============================  ======  ===================  ===========

The lane ports stay at the PCS positions, so the lane 1 and lane 2 words run
about 80 and 110 um along the north edge to their receivers. They do so at the
lane clock, whose port budget leaves 17.55 ns, and the receivers' Gray
pointers and read words reach the core side within the bounds of section 11.3.
The free placement keeps the combiner columns, the block's widest core-clock
logic, in one piece across the north band, and gives the slow lane logic the
strip ends. It is kept because run 11 meets the figures that the plan's
placement was meant to protect, as given in that run's record: setup at the
slow corner (+8.9 ps), the port registers' offsets from the mean arrival
(27.3 ps for the core, at most 17.3 ps for the lanes), the Gray-bus table
(longest bit 327.4 ps, largest skew 213.4 ps) and the lane latency
(51.0 ns). The core clock's window (98.5 ps against 80 ps) missed in that
run, from the run's leaf split; the ECO stage of run 12 brings it to 72.3 ps
(section 11.3).

11.3 Clock trees
----------------

The core clock enters at the south centre. Its tree runs a trunk along the
strip on M6 and M7 with taps in every region and is balanced below each tap,
gated branches included. The targets are given in the following table, at the
slow corner.

=========================  =================================================  ==========================================
Item                       Target                                             Reason
=========================  =================================================  ==========================================
Core insertion             mean arrival 335 to 365 ps from the port           matches the baseband's 350 ps tree
Core skew                  every core register and SRAM clock pin in 80 ps
Core port registers        within 30 ps of the mean arrival                   port budgets count from the mean arrival
Lane insertion             335 to 365 ps, padded at the root                  same as the core, keeps shift-mode hold short
Lane skew                  80 ps per lane tree
APB tree                   inside the west end
Setup uncertainty          27 ps core, 1 ns lane, 300 ps APB
Hold uncertainty           10 ps
Clock-path transition      80 ps at every pin of every tree, both modes       under a tenth of the period, in the
                                                                              kit's tables below their 160 ps step
=========================  =================================================  ==========================================

Each lane tree stays inside its receiver. The SRAM clock gates are joined to
the register tree after clock tree synthesis. Flops and clock buffers take LVT
first, so that SLVT, held to 32% of all cells, is spent on data paths.

The transition limit is 80 ps at every corner, about what sign-off's 60 ps at
the typical corner for register clock pins becomes at the slow one, where the
clock buffers switch 1.46 times slower. The tree stage aims 20% below it on
the placement estimate, which leaves 16 ps for the step to extracted wires
(7 to 11 ps on the worst pin of release 1.0). The tree builder leaves each
buffer of its last branch level at its branch point, so on release 1.0 the
far leaf buffers of some branches sat 30 to 45 um of M5 wire away and read
up to 112 ps. After the tree is built, each buffer-driven tree net over the
aim, a net with a single load included, has its driver moved towards the
centre of its loads. Each move is legalized before it is judged, and a move
that puts the driver's own input net over the aim is undone and tried again
at half the distance. The BUFx16f leaf buffers of a net still over take the
x12 size. Where the loads of a net lie too far apart for any one place of its
driver, a copy of the driver on the same input net drives the far half of
them, so that the depth of the tree is kept. The whole repair runs again at
the end of the tree stage, on the legal placement that the padding and the
timing repair leave. The clock gates of the SRAMs take the ICGx8DC cell,
since a macro clock pin loads its gate with 25 fF. The root padding buffers
stand halfway along the wire from the port, so that no port drives the whole
distance to its tree.

The placement estimate reads every clock wire as M5 along a Steiner tree of
its pins, and the global router takes other paths: on run 17b's tree a
leaf-level net of nine loads over 104 um read 53.7 ps on the estimate and
127.8 ps at SS on its global route. So the moves and driver copies run once
more right after global routing, on the global route's wires, with each
changed net routed again before it is judged, against the limit less 22%.
The global route reads most clock pins above extraction (release 1.0's
worst extracted pin 12% high), but on run 18 the correlator's gated capture
and side clock nets read up to 27% below it. There a copy may take a net of
two or three loads, and no cell is resized, since the resizer then refuses
the stage's later repairs.

Where a clock port's two loads are over the aim, one BUFx12 at their centre
takes them. The near load is usually the tree builder's delay buffer for a
small branch, which the long wire to the far load used to balance, so with
both loads at the same distance that branch comes late (lane 2's port
registers 35.3 ps from the mean on the tree of release 1.0). In each lane
tree the earlier branch then gets buffers in front of it, by the delay that
brings the mean arrival nearest the centre of the tree's window, so that no
register is further from the mean than half the window. The core tree is
left as built here, because it takes no root padding that could give the
delay back; its mean is set after detailed routing (below).

Leaves that the tree builder spreads over more than 30 um are split after the
tree stage into groups of at most 20 um, each behind a BUFx12 at its centre.
The split adds one buffer stage to those leaves and to no others. In run 11
the sinks behind it were the latest of the core tree, at 389 to 409 ps at the
slow corner, and the correlator's gated hold and divider branches were the
earliest, at 310 to 329 ps, so that the window read 98.5 ps. With the spare
flops and the clock-path transition repair of release 1.1 the core window
read 128 ps at the end of the tree stage (run 18), its latest sinks in the
correlator's gated divisor and divider step branches behind up to four of
the tree builder's delay buffers.

The window is closed without touching a wire, three times. A tree buffer or
clock gate above late sinks goes one threshold step faster, and one above
early sinks one step slower, in rounds. A cell is taken only where none of
its sinks would leave the window on the other side and where the registers
whose timing the move spends keep 10 ps of setup slack; a swap is undone
where it pushes a sink past the window or, for a slower variant, a load pin
over the transition aim, and a round that widens the window is undone whole.
The first repair runs at the end of the tree stage on the placement
estimate, towards 70 ps (run 19: 128.4 to 92.0 ps, where the threshold steps
ran out). The placement estimate does not rank the branches as the global
route does: run 22's tree read 69.7 ps there, 106.2 ps on its global route,
118.1 ps after the route stage's clock slew repair and 129.5 ps extracted.
So the second repair runs on the global route's wires, after the clock slew
repair and before any repair of the data paths, towards 64 ps, with neither
setup nor hold guarded, since both are repaired after it on that tree; a
trial on run 22's tree reached 62.4 ps. Detailed routing starts only when
each tree's window reads 78 ps or less on the global route's wires. The
third repair runs on the routed block, on the flow's own extraction, until
the window is at most 78 ps; since it comes after the last hold repair, the
registers below a swap must also keep their hold slack as timed after it,
with a reserve of 0 ps, then -4 ps, then none where the previous reserve
alone stops the rounds, and the swap step mends what is left. In run 12
(release 1.0) the repair on the routed block swapped 20 cells and the window
read 71.5 ps on sign-off's extraction.

After the third window repair each tree's mean arrival is brought within
335 to 365 ps, aiming at 340 to 360 ps: every cell at one depth from the
clock port, where that depth lies above every sink, goes one threshold step
together, from the root down, so that every sink moves alike and the window
stays; the window, setup and hold guards above apply, and the final stage
stops on a mean outside 335 to 365 ps. On run 19's routed block (core mean
368.7 ps) the root buffer and the two buffers below it, one step faster,
took the mean to 358.0 ps, window 75.9 ps, setup and hold unchanged.

Hold is closed before detailed routing, on the global route's wires, in
both modes at SS, TT and FF, with a margin of 10 ps, and detailed routing
starts only when every endpoint holds there, every tree's window is within
78 ps and no pin is over its transition limit at SS there (the route
gate). After the hold repair, transition is repaired once more towards 30%
under the limit, since run 22's scan-enable nets read 1.25 to 1.35 times
their global-route transition extracted. The global
route reads the tree's wires slow and unevenly: on run 18 the clock reached
the core registers 21.9 ps earlier at FF extracted (median), 6.4 to 32.5 ps
in all, so that a pair of registers on two branches drifted apart by up to
20 ps and a scan hop with 12.9 ps of hold on the global route read -8.7 ps
extracted. Since the drift grows with the clock path that the two ends do
not share, widening the constraints' clock-path derates from 0.95 and 1.05
to 0.90 and 1.10 in those sessions took the worst drift of a register path
from -15.8 to -8.1 ps and of a scan hop from -23.9 to -11.3 ps at FF on run
18's block. The flow does not widen them: run 19, with the 10 ps margin
alone, passed sign-off's hold in both modes at every corner (+3.75 ps at
FF), and with the widening the hold repair on the global route's wires
faced twice the endpoints (5,192 from -63.8 ps, run 20). After detailed
routing no cell is added and no wire changes: the last misses take slower
variants of the same footprint.

The budgets that follow from these figures are given in the following table.

=================================  =========================================================================
Path                               Budget
=================================  =========================================================================
core register to register          904.2 - 27 = 877 ps, about 20 LVT gate levels
rpt_ready to first register        904.2 - 450 - 27 = 427 ps
register to rpt_data, rpt_valid    427 ps
lane port to capture               32.552 - 14.0 - 1.0 = 17.55 ns, plus the lane tree insertion
APB port to register               10.0 - 4.0 - 0.3 = 5.7 ns
Gray bus                           600 ps launch to first synchronizer flop, 250 ps bit to bit
=================================  =========================================================================

11.4 Power grid
---------------

The grid uses M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh over the
whole block, joined by M7 straps. The floorplan's grid has one M7 pair every
10.8 um, so that signals keep most of M7; after detailed routing the final
stage adds M7 straps of the same width 3.6 and 7.2 um beside each of them,
wherever no signal uses the column, with vias to the M6 and M8 straps of their
net (one pair every 3.6 um where routing leaves room). Macros join through M5
straps over their M4 pins. The core straps
keep 1 um from the sides of each macro and none from its top, so that the first
row above each bank has its M2 to M5 stacks every 5.4 um like every other row. Static drop is
held to 2% per rail at the workload's power, with each 256x128 macro at 2.0 mW
and the 128x64 macro at 0.6 mW added to its Liberty power, fed at points on the
M9 straps no denser than a 50 um bump pitch. Each SRAM wrapper gates its
macro's clock with an ICGx1 enabled only in a cycle that reads or writes,
because a macro clocked every core cycle would add about 3 mW of clock energy.
Signals route on M2 to M7, and only supplies run on M8 and M9.

11.5 Spare cells
----------------

The block carries 48 clusters of spare cells, so that a late change of
function can be made in metal only. Each cluster is one instance of
``spare_cells`` (``g_spare[k].spares``, k = 0 to 47), and its kit is given in
the following table. Every input of a spare is tied low through one of the
cluster's four tie cells and every output is left open. Every spare is RVT,
so that none counts against the SLVT share and the kit's RVT Verilog models
cover the cluster in the project's own simulations. The flops are SDFHx1 after
the scan swap, like every other register of the block. They are clocked from a
leaf of the core tree and stitched into the scan chains, so that a fix that
takes one needs no new clock or scan connection.

=====================  ===========  ============================================================
Cell                   Per cluster  Use in a fix
=====================  ===========  ============================================================
INVx2                  4            inverting a signal, or a select for a multiplexer
BUFx2                  3            delay or drive on a net that a fix lengthens
BUFx4                  1            drive on a long net
NAND2x1, NOR2x1        4 each       any function of two inputs, with the inverters
AOI21x1, OAI21x1       2 each       an and-or or or-and term in one level
XOR2x1                 2            a compare, parity or Gray-code bit
AO22x1                 2            a two-input multiplexer, which the library lacks
SDFHx1                 4            a register on the core clock (D tied low)
TIELOx1                4            the tied inputs, one tie for each group of kinds
=====================  ===========  ============================================================

The 48 clusters hold 1,536 cells of 190.4 um2, which is 1.64% of the 93,631
standard cells of the placed block (taps left out) and 0.42% of the core. The
clusters are placed by the following rule.

1. One point stands at the centre of each of 12 by 4 equal tiles of the core
   (35.74 by 26.73 um), 48 points.
2. A point on a 256x128 macro is dropped (12 points), because the pin-edge
   channels of the banks get clusters of their own.
3. Each of the four pin-edge channels gets three points on its centre line, at
   1/6, 1/2 and 5/6 of the macro height (12 points).
4. The point on the 128x64 macro is kept, and its cluster goes to the nearest
   free place beside the macro (5.7 um west of its point).
5. Each cluster is packed into the free block nearest its point, 4 rows of 75
   sites (4.05 by 1.08 um), or 5 rows of 60 sites (3.24 by 1.35 um) in a
   channel, in the rows' orientation and clear of taps and keep-outs.

That gives 36 clusters on the grid and 12 in the channels, 48 in all. Every
standard cell must lie within 30 um of a cluster centre. A cell lies at most
22.3 um from the centre of its tile. Beside a bank the cells stand in the
channels, within 14 um of a channel cluster, or in the north band, whose tiles
keep their points. The clusters of each region are given in the
following table, with the largest distance from a placed cell of that region
to its nearest cluster centre on the placed block.

=================  ========  =====  ====================  ==========
Region             Clusters  Cells  Clusters k            Distance
=================  ========  =====  ====================  ==========
West end           8         256    0 to 7                23.44 um
Bank A channels    6         192    9 to 11, 13 to 15     14.18 um
Bank A north band  2         64     8, 12                 21.78 um
Centre             16        512    16 to 31              22.77 um
Bank B channels    6         192    32 to 34, 36 to 38    14.19 um
Bank B north band  2         64     35, 39                21.91 um
East end           8         256    40 to 47              22.47 um
=================  ========  =====  ====================  ==========

The clusters are placed by ``flow/place_spares.tcl`` before the first global
placement and fixed, so that every later placement, legalization and the tree
builder leave them where they are. The logic and tie cells and the tie nets
are dont-touch, which keeps every repair step from sizing, buffering,
splitting or removing them. The floorplan stage's dead-logic removal would take
every spare logic cell and flop, so all spare cells are dont-touch from the
start of that stage. The flops are fixed but not dont-touch, because the tree
builder connects their clock pins, and the chain stitching, its reorder by
leaf and hold repair connect their scan pins. ``make spares`` lists the spares
by kind and region on a placed or final database and checks their count, the
distance, the ties, the open outputs, the attributes, and each flop's clock
leaf and chain. The placement check of ``make test`` holds every cluster to its
point of the rule.

The spare cells came after the outline was frozen, and they fill 0.4% more of
it (54.6% at the floorplan against 54.2%). The flow therefore takes the die
and core of section 11.1 as given, instead of deriving them from the
synthesized area.

The placed block is shown in the following picture, drawn by
``make placed-picture`` from the placed database, with the units in colour and
each spare cluster in pink with a dark outline.

.. image:: pictures/placed.png
   :width: 100%


12. Test and scan
=================

Full scan is inserted by the project's own script on the placed database,
because scan replacement fails on ASAP7. Every flop is an SDFH without reset
except the twelve reset synchronizer flops. The flops are stitched into eight
chains of equal length within 10%, by location after global placement, from
scan_in[7:0] to scan_out[7:0]. A DLLx1 lockup latch is placed wherever a chain
passes from one clock tree to another, and each synchronizer's second flop
follows its first. Once the clock tree is built, the flops of each stretch
between two lockup latches are reordered so that the flops of one clock leaf
follow one another, because a hop between two leaves needs hold buffers and
a hop inside one leaf seldom does. The reorder keeps each chain's flops, its
ends and its lockup latches, and each synchronizer pair. DFFHQx4 is kept out of synthesis, because it has no scan twin.
Clock gates are ICGx1_ASAP7_75t_R behind the clock_gate wrapper, with SE tied to
scan_en. In the RTL scan_in is unread and scan_out is tied to 0.

During shift all reset ports are held high and scan_clk drives all six clock
ports. A scan shift simulation passes a pattern through every chain.


13. Verification
================

13.1 Reference model and cases
------------------------------

The reference model in ``model/`` implements sections 5 to 7 bit for bit for
any NUM_COLUMNS from 6 to 10, read from the package. Its case generator writes
the directed cases in ``tests/cases/``, each with its lane words, register
writes, frame-pulse schedule and expected reports, and checks while it writes
them that each case shows what it is meant to show. The cases are given in the
following table, with the number of samples per beam that the testbench sends.

===========  ==========  ===========  ==============================================================================
Case         Covers      Samples      Content
===========  ==========  ===========  ==============================================================================
workload     R20         2,152        all 16 beams busy, a repeated preamble at a random delay in every window of
                                      every beam, Doppler offsets on half the beams, noise elsewhere, two windows
session2     R1          2 x 1,056    two link sessions, full-scale data, then a restart and a preamble in noise
burst        R2          544          strong bursts that end just before the window, no detection
interferer   R3          1,280        preambles, and on half the beams a stronger non-repeating interferer that
                                      takes the raw maximum of the window, the preamble still reported
beam5        R10         1,056        a preamble in beam 5 only, separate noise on every beam, one detection
plateau      R16         1,190        clean preambles with a 72-sample cyclic prefix, the first point reported
zero         R19         320          real-valued input with exact ties between bins b and B-b at threshold 0,
                                      then a window of all-zero input in which nothing passes
fullscale    R9          1,088        saturating preambles that exercise every report field
table        6.1         301          one window of length 1 at REQUANT_SHIFT 13 and threshold 0; an anchor sample
                                      and its partner one repetition back make every beam detect, and probes
                                      before the anchor lie next to rounding points of section 6.1, step 4, so
                                      that any of the 257 entries of the quarter-wave table one step up or down
                                      moves a probe across one and changes E (under 1,024, so reported exactly)
===========  ==========  ===========  ==============================================================================

The file formats and the way two sessions are joined are given at the head of
the case generator. The cases hold the expected reports for one NUM_COLUMNS,
which they record, and are written again whenever NUM_COLUMNS changes.

The model's self-check (``model/check_model.py``) also covers the running sums
against their recursion, the NCO table, the Cauchy-Schwarz bound for every B
from 18 to 30, the column chains and merge at every column count against a
brute-force search, a window of 80,000 samples with a delay above 65,536,
the plateau rule at eight offsets, and the table case: the case
generator's quarter-wave indexing gives the full tables, and each of the
514 one-step changes of the quarter wave changes one of the case's
reports. It fails when the committed cases differ from a fresh run of the
generator. With
``--inject-error`` it gives the long window a wrong expected delay and
builds the table case without its probes, and both checks must fail.

13.2 Testbench figures
----------------------

The testbench prints the figures in the following table, which the sign-off
limits bound.

=====================================  ==================================================================  =========
Figure                                 Measured as                                                         Goal
=====================================  ==================================================================  =========
FIGURE hypothesis_cycles               core cycles per delay hypothesis over a steady workload window      at most 9
FIGURE lane_latency_ns                 largest lane latency (section 8.4) over six link restarts           at most 70.53
FIGURE frame_latency_spread_cycles     largest minus smallest frame-pulse-to-sample latency, in cycles     0
=====================================  ==================================================================  =========

The restart run draws the last lane's phase over a whole word, puts the others
0 to 4 words ahead, uses input delays of 2 and 14 ns, and places each frame
pulse in the window of section 8.4.
