# ---------------------------------------------------------------------------
# ashtabula.limits.toml - targets of the Ashtabula specification
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_128x64 = 0.6

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[timing]
max_delay_ns = 0.9042

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.9042
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name           = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"]
modes          = ["func"]
period_ns      = 32.552
uncertainty_ns = [0.010, 1.000]

[[timing.clock]]
name           = ["apb_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name     = ["lane*_data", "lane*_ctrl"]
modes    = ["func"]
input_ns = [2.0, 14.0]
against  = "pin"

[[timing.port]]
name     = ["frame_pulse", "rpt_ready"]
modes    = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name      = ["rpt_data", "rpt_valid"]
modes     = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["apb_p*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_hypothesis_cycles"
max    = 9.0

[[goal]]
figure = "bench_max_lane_latency_ns"
max    = 70.53

[[goal]]
figure = "bench_max_frame_latency_spread_cycles"
max    = 0

# Outline frozen at RTL freeze: die 432.989 x 111.247 um from the starting
# utilization of 54% at an aspect ratio of 4:1
[[goal]]
figure = "die_area_um2"
max    = 48170
