# ============================================================================
# post_cts.tcl - port budgets on the built tree, then timing repair
# ============================================================================
#
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built. The constraints are read again here,
# between the tree and the timing repair.

set ::clock_tree_built 1
read_sdc $::env(ASHTABULA_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
