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
