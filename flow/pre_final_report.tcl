# ============================================================================
# pre_final_report.tcl - resistance of the supply-only layers
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
