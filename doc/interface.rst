====================
Ashtabula interface
====================

Ashtabula is one PRACH detector slice of the payload processor. It takes the
samples of 16 beams on four lanes from the SerDes PCS, searches each beam for a
repeated preamble over delay and Doppler hypotheses, and reports the peak of
every beam over a search window on a 64-bit valid/ready port. Software sets it
up over APB3.

The ports, the registers and the outcome wherever two requests meet are given
here. The clocks, the beam schedule, the numerics, the release and the reset
sequence are defined in the Ashtabula specification, and each is referred to by
the title of its section.


1. Ports
========

1.1 Port list
-------------

Every port is listed in the following table. N is 0 to 3 and W is the die
width. The reset value is the value that an output takes while the reset of
its own domain is asserted. The clock frequencies are given in the Ashtabula
specification, section Clocks, rates and modes.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 14 20 14 21

   * - Port
     - Dir
     - Width
     - Clock
     - Budget in func
     - Reset value
     - Edge
   * - core_clk
     - in
     - 1
     -
     -
     -
     - south, centre
   * - core_rst_n
     - in
     - 1
     - asynchronous
     -
     -
     - south, centre
   * - laneN_clk
     - in
     - 1
     -
     -
     -
     - north, x = (2N+1)W/8
   * - laneN_rst_n
     - in
     - 1
     - asynchronous
     -
     -
     - north, at lane N
   * - laneN_data
     - in
     - 32
     - laneN_clk
     - input 2.0 to 14.0 ns
     -
     - north, at lane N
   * - laneN_ctrl
     - in
     - 1
     - laneN_clk
     - input 2.0 to 14.0 ns
     -
     - north, at lane N
   * - frame_pulse
     - in
     - 1
     - core_clk
     - input 0 to 0.45 ns
     -
     - south, centre
   * - rpt_data
     - out
     - 64
     - core_clk
     - output 0 to 0.45 ns
     - not defined
     - south, centre
   * - rpt_valid
     - out
     - 1
     - core_clk
     - output 0 to 0.45 ns
     - 0
     - south, centre
   * - rpt_ready
     - in
     - 1
     - core_clk
     - input 0 to 0.45 ns
     -
     - south, centre
   * - apb_clk
     - in
     - 1
     -
     -
     -
     - west end
   * - apb_rst_n
     - in
     - 1
     - asynchronous
     -
     -
     - west end
   * - apb_paddr
     - in
     - 12
     - apb_clk
     - input 0 to 4.0 ns
     -
     - west end
   * - apb_psel
     - in
     - 1
     - apb_clk
     - input 0 to 4.0 ns
     -
     - west end
   * - apb_penable
     - in
     - 1
     - apb_clk
     - input 0 to 4.0 ns
     -
     - west end
   * - apb_pwrite
     - in
     - 1
     - apb_clk
     - input 0 to 4.0 ns
     -
     - west end
   * - apb_pwdata
     - in
     - 32
     - apb_clk
     - input 0 to 4.0 ns
     -
     - west end
   * - apb_prdata
     - out
     - 32
     - apb_clk
     - output 0 to 4.0 ns
     - not defined
     - west end
   * - apb_pready
     - out
     - 1
     - apb_clk
     - output 0 to 4.0 ns
     - 0
     - west end
   * - apb_pslverr
     - out
     - 1
     - apb_clk
     - output 0 to 4.0 ns
     - 0
     - west end
   * - scan_en
     - in
     - 1
     - static
     - held at 0 in func
     -
     - west end
   * - scan_in
     - in
     - 8
     - test clock
     - shift mode only
     -
     - west end
   * - scan_out
     - out
     - 8
     - test clock
     - shift mode only
     - 0 in func
     - west end

1.2 Budgets and loads
---------------------

The lane budget counts from the lane clock at its own pin, since the PCS
launches data and clock together. The other budgets count from the mean clock
arrival at the block's registers, because the neighbours' clock trees are built
to the same 350 ps insertion delay. Every input is driven by a
BUFx4_ASAP7_75t_R and every output drives 5 fF.

The resets are active low and asserted asynchronously, and the block releases
them synchronously in each domain. rpt_data, apb_prdata and apb_pslverr have a
meaning only in the cycles named in sections 4 and 5, and a testbench must not
judge them at other times.


2. Lane ports
=============

2.1 Lane word format
--------------------

Each lane delivers one 33-bit word, {laneN_ctrl, laneN_data}, at every edge of
its clock. The fields are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Content
   * - ctrl
     - laneN_ctrl
     - 1 for a control word, 0 for a sample
   * - I
     - laneN_data[31:16]
     - in-phase part of a sample, two's complement
   * - Q
     - laneN_data[15:0]
     - quadrature part of a sample, two's complement

The words are given in the following table. The block treats every control
word other than the marker alike, so the idle code is only the one that the
PCS sends by custom.

.. list-table::
   :header-rows: 1
   :widths: 15 10 20 55

   * - Word
     - ctrl
     - data
     - Meaning
   * - Marker
     - 1
     - 0x4D41_524B
     - alignment marker, the next word is word 0 of the lane
   * - Idle
     - 1
     - 0x4944_4C45
     - no sample
   * - Sample
     - 0
     - {I, Q}
     - one sample of one beam

2.2 Alignment
-------------

A lane accepts its marker only when the core has ended a search, as given in
the Ashtabula specification, section Search handshake. The marker is compared
on the word at the port and is not stored. Every later word is stored, whatever
its ctrl bit, and a marker that follows is stored as a control word. Words
before the marker, and every word while the lane is in reset or searching, are
ignored.

The beam and sample index of each word after the marker, and the treatment of a
control word in the data path, are given in the specification, section Lane
words. The skew allowed between the lanes is given in the specification,
section Frame-pulse window, and the buffer errors that end an alignment in
section Release.


3. Frame pulse
==============

frame_pulse is a core_clk input, sampled at every core edge. Its outcome in
each alignment state, the release that it starts and the fixed number of core
cycles from the pulse to the aligned sample are given in the Ashtabula
specification, section Release. The window in which the pulse must come after
the last lane's marker is given in the specification, section Frame-pulse
window, both relative to the marker and relative to the nominal frame timing.
The search window that each pulse latches is given in the specification,
section Search window.

No port handshake depends on frame_pulse. Its effects are seen at the ports as
STATUS.aligned, STATUS.align_error and the reports.


4. Report port
==============

4.1 Report transfers
--------------------

A report moves at a core_clk edge at which rpt_valid and rpt_ready are both 1.
Once rpt_valid is 1, it stays 1 and rpt_data stays unchanged until the
transfer. The only exception is a core reset, after which rpt_valid falls at an
edge given in the specification, section Reset sequence. rpt_valid does not
depend on rpt_ready, and rpt_ready may be held low for any time. Reports can
move in consecutive cycles. rpt_valid may fall for one cycle between two
reports while the queue refills its output registers, and for two cycles when a
report is written into the queue in the cycle of the transfer before them.

Reports leave in the order in which they were written. The order of writing and
the number of reports per window are given in the specification, section Report
word.

4.2 Report word
---------------

The fields of rpt_data are given in the following table. Their values are
defined in the specification, sections Search window, Peak, ties and plateaus,
and Report energy.

.. list-table::
   :header-rows: 1
   :widths: 18 15 67

   * - Field
     - Bits
     - Content
   * - beam
     - [63:60]
     - beam number, 0 to 15
   * - detected
     - [59]
     - 1 when some hypothesis in the window passed the threshold
   * - bin
     - [58:54]
     - Doppler bin of the peak
   * - delay
     - [53:37]
     - position of the peak in the window
   * - rho
     - [36:25]
     - normalized metric of the peak
   * - exponent
     - [24:19]
     - exponent of the energy E at the peak
   * - mantissa
     - [18:9]
     - mantissa of the energy E at the peak
   * - spare
     - [8:0]
     - 0

When detected is 0, the fields bin to mantissa are all 0.

4.3 Full queue
--------------

Reports wait in the queue given in the specification, section Report queue. It
holds 128 reports in all, counting the two in its output registers. A report
that arrives while the queue holds 128 is dropped, which sets
STATUS.report_dropped and increments DROP_COUNT. The reports already in the
queue are kept and leave in order.


5. APB3 port
============

5.1 APB transfers
-----------------

The port is an APB3 slave with a 12-bit byte address and 32-bit data. It has
no byte strobes, and each access reads or writes a whole register. A transfer
has a setup phase of one apb_clk cycle (apb_psel 1, apb_penable 0) and an
access phase (apb_psel 1, apb_penable 1) that lasts until apb_pready is 1.
apb_paddr, apb_pwrite and apb_pwdata must be held from the setup phase to the
end of the access phase. apb_pslverr is valid in the cycle in which apb_pready
is 1, and apb_prdata in that cycle of a read without an error.

Every register lives in the core domain. The slave sends an access to the core
at the end of its setup phase, with a toggled request that crosses through two
flops. The core performs the access and returns a toggled acknowledge through
two flops, and the slave then registers its response. The number of wait
states is given in the following table. It is fixed, because the part of the
round trip in the core domain takes at most about 6.3 ns, less than one APB
period.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Access
     - Wait states
     - Cycles in all
   * - register read or write, core running
     - 3
     - 5
   * - access refused at its start (5.2)
     - 0
     - 2
   * - access ended by a core reset while it waits (5.2)
     - 1 to 3
     - 3 to 5

A write has taken effect in its register before apb_pready rises. A read
returns the value that the register held while the access was in the core.

5.2 Error responses
-------------------

apb_pslverr is 1 with apb_pready in the cases in the following table. An
access with an error response changes no register, and its read data is not
defined.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Response
   * - address not in the register map, including any with apb_paddr[1:0]
       not 0
     - error in the first access cycle, nothing sent to the core
   * - core_rst_n asserted, or its release not yet seen on the APB side
     - error in the first access cycle, nothing sent to the core
   * - core_rst_n asserted while the access waits for the core
     - error, unless the acknowledge has already arrived

Writes to the read-only registers ID and CONFIG complete without an error and
change nothing.


6. Registers
============

6.1 Register map
----------------

The registers are listed in the following table. Reserved bits read as 0 and
ignore writes. Every register is reset by core_rst_n and by no other reset.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 17 28

   * - Address
     - Name
     - Access
     - Reset value
     - Function
   * - 0x000
     - ID
     - RO
     - 0x4153_4854
     - block identifier
   * - 0x004
     - CONFIG
     - RO
     - 0x0000_1206
     - size of the combiner, at 6 columns
   * - 0x008
     - STATUS
     - RO and W1C
     - 0x0000_0000, lane bits in 6.2
     - alignment, sticky errors, lane resets
   * - 0x00C
     - DROP_COUNT
     - RO, write clears
     - 0x0000_0000
     - dropped reports
   * - 0x010
     - THRESHOLD
     - RW
     - 0x0000_0000
     - detection threshold
   * - 0x014
     - WINDOW_START
     - RW
     - 0x0000_0000
     - start of the search window
   * - 0x018
     - WINDOW_LENGTH
     - RW
     - 0x0000_0000
     - length of the search window
   * - 0x01C
     - REQUANT_SHIFT
     - RW
     - 0x0000_0000
     - requantization shift
   * - 0x100 + 4b
     - NCO_FREQ[b]
     - RW
     - 0x0000_0000
     - frequency word of beam b, b = 0 to 15

6.2 Fields
----------

The fields, their access, reset values and side effects are given in the
following table. The use of each setting in the data path is defined in the
specification, section Numerics, and the windows in section Search window.

.. list-table::
   :header-rows: 1
   :widths: 15 9 16 12 10 38

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Behaviour
   * - ID
     - [31:0]
     - block_id
     - RO
     - 0x4153_4854
     - constant
   * - CONFIG
     - [3:0]
     - num_columns
     - RO
     - 6
     - combiner columns, 6 to 10
   * - CONFIG
     - [12:8]
     - num_bins
     - RO
     - 18
     - Doppler bins, three per column
   * - STATUS
     - [0]
     - aligned
     - RO
     - 0
     - 1 from the release until the alignment ends
   * - STATUS
     - [1]
     - align_error
     - W1C
     - 0
     - set by a frame pulse that cannot release, sticky
   * - STATUS
     - [2]
     - buffer_error
     - W1C
     - 0
     - set by a buffer overflow or underflow, sticky
   * - STATUS
     - [3]
     - report_dropped
     - W1C
     - 0
     - set when a report is dropped on a full queue, sticky
   * - STATUS
     - [7:4]
     - lane_in_reset
     - RO
     - lane resets
     - bit 4+N is 1 while laneN_rst_n is seen asserted in the core. It rises
       within three core cycles of laneN_rst_n falling and falls within three
       core cycles after lane edge 2 after the release.
   * - DROP_COUNT
     - [15:0]
     - drop_count
     - RO, write clears
     - 0
     - dropped reports, saturating at 65,535, set to 0 by any write
   * - THRESHOLD
     - [11:0]
     - threshold
     - RW
     - 0
     - T, the pass level of rho in units of 1/4096
   * - WINDOW_START
     - [16:0]
     - window_start
     - RW
     - 0
     - start of the window after its base, at least 2
   * - WINDOW_LENGTH
     - [16:0]
     - window_length
     - RW
     - 0
     - hypotheses per window, 0 for no window and no report
   * - REQUANT_SHIFT
     - [3:0]
     - requant_shift
     - RW
     - 0
     - extra right shift before the 8-bit saturation
   * - NCO_FREQ[b]
     - [31:0]
     - frequency
     - RW
     - 0
     - phase step of beam b per sample, in units of 2^-32 of a turn

Reading a register has no side effect. A write to STATUS clears each W1C bit
that is written as 1 and leaves the others. A WINDOW_START of 0 or 1 is not
allowed, and the report of such a window is not defined. CONFIG follows
NUM_COLUMNS, which is 6 in the table above.

6.3 When a write takes effect
-----------------------------

Each setting is read by the data path at its own point, as given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Read by the data path
   * - THRESHOLD
     - once per hypothesis, so each hypothesis uses one value in full
   * - WINDOW_START, WINDOW_LENGTH
     - at each window latch, for all beams together
   * - REQUANT_SHIFT
     - once per sample
   * - NCO_FREQ[b]
     - at every sample of beam b, which adds it to the phase of beam b after
       use

A release clears the phase of every beam and never a frequency word. The
frequency words keep their values through a release, a loss of alignment, a
lane reset and an APB reset, so software can program them before the link
comes up.


7. Resets
=========

Each of the six resets has its own synchronizer and acts on its own domain
alone. The reset structure, the sequence of edges after assertion and after
release, what each reset clears and does at the ports, each reset's minimum
length and the first cycle in which each port accepts a transfer after release
are given in the Ashtabula specification, sections Reset structure, Reset
sequence, Each reset alone, and Minimum length and first accepting cycle.

In short, no port completes a transfer while the logic behind it is in reset.
The handshakes of a domain stop at a clock edge just after its reset is
asserted and before the logic behind them is reset, and they start again only
after that logic has left reset. The resets may be asserted in any order or
together, in any cycle of a transfer, and a reset shorter than its minimum
length is not allowed. The outcome of an APB access around each reset is given
in section 8.


8. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, the table says so, and a
testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - NCO_FREQ[b] written in the cycle in which the frequency ring advances
     - The write is kept in beam b's word, and no other word changes.
   * - NCO_FREQ[b] written while a sample of beam b is processed
     - That sample uses the old or the new word (order free). Every later
       sample uses the new word, and the phase of beam b is not reset.
   * - NCO_FREQ[b] read at any time
     - Returns the last value written to beam b, wherever its word is in the
       ring.
   * - W1C clear of a STATUS flag in the cycle in which the flag is set
     - The flag stays set.
   * - DROP_COUNT written in the cycle in which a report is dropped
     - The count becomes 1, so the drop is counted.
   * - WINDOW_START or WINDOW_LENGTH written while windows are open
     - No effect on the open windows. The next latch takes the new value.
   * - WINDOW_START or WINDOW_LENGTH written around a frame pulse
     - The window of that pulse uses the old or the new value for all beams
       (order free). A write that completed before the pulse was sampled is
       used.
   * - THRESHOLD written while a window is open
     - Each hypothesis uses the old or the new value in full. The first
       hypothesis to use the new value is not defined (order free).
   * - REQUANT_SHIFT written during traffic
     - Each sample uses the old or the new value in full (order free).
   * - report written in the cycle in which the queue is read
     - Both take place, and the reports keep their order.
   * - report arriving with the queue full
     - The report is dropped (4.3). A transfer in the same cycle does not make
       room for it.
   * - frame pulse before every lane has a word after its marker
     - No release. STATUS.align_error is set and the block searches again, as
       given in the specification, section Release.
   * - frame pulse while windows are open
     - The open windows close without a report and new windows are latched,
       as given in the specification, section Search window.
   * - lane reset during traffic
     - The alignment of all four lanes ends without a buffer error. Slots of
       the last lockstep read that come after the core has seen the lane
       reset, within three core cycles of laneN_rst_n falling, are not
       issued. Hypotheses already in the data path finish, and a window that
       they close is reported. Windows still open get no report and are
       cleared by the next release.
   * - core reset during a report transfer
     - The last transfer completes at the edge given in the specification,
       section Reset sequence. Reports still in the queue are lost.
   * - frame pulse in the first core cycles after core_rst_n is released
     - Ignored if sampled before the edge given in the specification, section
       Minimum length and first accepting cycle. From that edge it is acted
       on, and because no lane has a word after a new marker yet, it sets
       STATUS.align_error.
   * - APB access during core_rst_n, or before its release is seen on the APB
       side
     - Error response with no wait state, and no effect (5.2).
   * - APB access in progress when core_rst_n is asserted
     - Completes with an error or normally (order free). A read that
       completes normally returns the value from before the reset. Every
       register ends at its reset value in both cases.
   * - APB access in the first cycle after core_rst_n is released
     - Error response until the release is seen on the APB side, then normal,
       as given in the specification, section Minimum length and first
       accepting cycle.
   * - APB access during apb_rst_n
     - Not accepted. apb_pready stays 0 until the access is taken after the
       release.
   * - APB access in progress when apb_rst_n is asserted
     - No response while apb_rst_n is low. A write that had reached the core
       is performed once, and one that had not is not performed (order free).
       An access that the master still holds at the release is taken again as
       a new access.
   * - APB access in the first cycle after apb_rst_n is released
     - Taken, and completed, at the edges given in the specification,
       section Minimum length and first accepting cycle.
   * - APB access during or after a lane reset
     - Normal. STATUS.lane_in_reset shows the lane.


9. Test ports
=============

scan_en is 0 in functional mode. In shift mode it is 1, every clock gate is
open, and the eight chains shift from scan_in to scan_out on the test clock.
The budgets of every port in shift mode are given in the Ashtabula
specification, section Ports.
The chains are stitched after placement, as given in the specification, section
Test and scan, so in the RTL scan_in is not read and scan_out is 0.
