# ============================================================================
# ashtabula.toml - sign-off configuration of the ashtabula block
# ============================================================================

include = "signoff/ashtabula.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ashtabula/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/ashtabula/base/6_final.odb"
gds   = "build/flow/results/asap7/ashtabula/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ashtabula_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ashtabula_shift.sdc"]

# ---------------------------------------------------------------------------
# Test port budgets
# ---------------------------------------------------------------------------

# In shift mode every data port is timed against the test clock, with the
# budget that the specification gives for the test interface.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "lane*_data", "lane*_ctrl", "frame_pulse", "rpt_*", "apb_p*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, open while the launching clock is low"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the slave starts an access in the setup cycle, when psel rises, and its registered pready first rises in the access cycle that follows, so penable carries nothing it needs"

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "lane_align"
text   = ["default: begin"]
reason = "the state register takes only the three enumerated codes, from reset or from state_next"

[[coverage.exclude]]
module = "peak_tracker"
text   = ["end else if (release_pulse) begin"]
reason = "lane_align raises window_latch in every cycle that carries release_pulse, so the latch arm always wins"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

# Gray pointers
[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].receiver.write_gray", "g_lane[*].receiver.read_gray"]
to     = ["g_lane[*].receiver.write_pointer_sync.first_stage",
          "g_lane[*].receiver.read_pointer_sync.first_stage"]
reason = "Each elastic buffer sends its 5-bit Gray write pointer to core_clk and takes the Gray read pointer back to its lane clock, each bit from its own register straight into a two-flop synchronizer."

# Level and toggle synchronizers
[[crossing]]
scheme = "synchroniser"
from   = ["alignment.search", "g_lane[*].receiver.stopped_lane",
          "g_lane[*].receiver.lane_reset_sync.rst_sync_n",
          "core_reset_fanout.port_enable", "apb_reset_fanout.port_enable",
          "apb.request_toggle", "registers.acknowledge_toggle"]
reason = "Single-bit levels and toggles pass through sync_2ff. These are the search level to each lane, the stopped and lane reset status to the core, the core and APB reset status in both directions, and the register request and acknowledge toggles."

# Reset synchronizers, functional mode
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "apb_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
reason = "The six reset ports are asynchronous. Each enters only the reset_sync of its own domain, which asserts at once and releases through two flops."

# Reset ports, shift mode
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "apb_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
reason = "In shift mode every clock port carries scan_clk and the tester holds the resets inactive. The reset synchronizers are outside the chains."

# Elastic buffer words
[[crossing]]
scheme = "qualified"
from   = ["g_lane[*].receiver.g_entry[*].entry_word"]
to     = ["g_lane[*].receiver.read_word"]
reason = "A buffer word is held from its write until it is read. The core loads it only on lane_read, which lane_align issues after the synchronized write pointer shows the word."

# Register request
[[crossing]]
scheme = "qualified"
from   = ["apb.request_word", "apb.request_write", "apb.request_wdata"]
to     = ["registers.command_word", "registers.command_write", "registers.command_wdata",
          "registers.nco_read_beam"]
reason = "Address, direction and write data are held in the APB domain from the request toggle until the acknowledge returns. The core captures them when the synchronized request toggle changes."

# Register read data
[[crossing]]
scheme = "qualified"
from   = ["registers.acknowledge_rdata"]
to     = ["apb.prdata"]
reason = "Read data is held in the core domain from the acknowledge toggle until the next request. The APB side captures it when the synchronized acknowledge matches its request."

# Scan outputs, functional mode
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["*"]
to     = ["scan_out"]
reason = "scan_out carries the last flop of a chain and is read only in shift mode, where one test clock drives every domain. The chains are stitched by location, so the last flop and its domain change with each placement."

# ---------------------------------------------------------------------------
# Supply feed points
# ---------------------------------------------------------------------------

# The chip's bumps stand 50 um apart with VDD and VSS alternating, so each
# rail's bumps are 100 um apart along a row and offset by 50 um between rows.
# Each feeds the nearest M9 strap of its own rail at one point. The array is
# centred on the core with no bump on its centre lines (8 columns by 2 rows).
# Generated by scripts/bump_sources.tcl from the floorplan.
[power]
sources.VDD = [["M9",  43.752, 30.620], ["M9", 142.952, 30.620], ["M9", 242.152, 30.620], ["M9", 341.352, 30.620],
               ["M9",  93.352, 80.620], ["M9", 192.552, 80.620], ["M9", 291.752, 80.620], ["M9", 390.952, 80.620]]
sources.VSS = [["M9",  90.352, 30.620], ["M9", 189.552, 30.620], ["M9", 288.752, 30.620], ["M9", 394.152, 30.620],
               ["M9",  40.752, 80.620], ["M9", 139.952, 80.620], ["M9", 239.152, 80.620], ["M9", 338.352, 80.620]]

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# Lanes released on data arrival, not on the frame pulse
[[fault]]
name    = "release_on_arrival"
patch   = "tests/faults/release_on_arrival.patch"
fails   = "bench:run/test=restart,seed=2"

# Wait flag without reset
[[fault]]
name    = "apb_waiting_without_reset"
patch   = "tests/faults/apb_waiting_without_reset.patch"
command = "make four-state"
says    = "apb_pready is x"

# Period index bit 12 stuck at 0
[[fault]]
name    = "period_index_bit_12_stuck"
patch   = "tests/faults/period_index_bit_12_stuck.patch"
command = "make long-window"
says    = "FAIL: long window, beam"

# Frame pulse registered twice, every release one cycle late
[[fault]]
name    = "pulse_registered_twice"
patch   = "tests/faults/pulse_registered_twice.patch"
fails   = "bench:run/test=restart,seed=2"

# Aligned overflow judged at level 16 only
[[fault]]
name    = "overflow_unseen_while_aligned"
patch   = "tests/faults/overflow_unseen_while_aligned.patch"
fails   = "bench:run/test=lane-fast,seed=12"

# Register read data cleared by the core reset
[[fault]]
name    = "read_data_cleared_by_reset"
patch   = "tests/faults/read_data_cleared_by_reset.patch"
fails   = "bench:run/test=resets,seed=3"

# One quarter-wave table entry one step up
[[fault]]
name    = "quarter_sine_entry_152_up"
patch   = "tests/faults/quarter_sine_entry_152_up.patch"
fails   = "bench:run/test=zero-table,seed=10"
