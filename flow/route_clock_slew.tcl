# ============================================================================
# route_clock_slew.tcl - clock slew repair on the global route's wires
# ============================================================================
#
# The tree stage repairs clock nets on the placement estimate, which reads
# clock wires as M5 along a Steiner tree of the pins. The global router
# takes other paths and layers: on the tree of run 17b, which passed the
# tree stage's target of 64 ps on that estimate, a leaf-level net of the
# core tree (clknet_5_20__leaf_core_clk_regs, nine loads over 104 um) read
# 53.7 ps on the estimate and 127.8 ps at SS on its global route, and 40
# clock pins were over 70 ps there. Its late leaf buffers put a capture
# register 51 ps after its launch register, a hold miss (-11.6 ps at FF)
# that the global route's hold repair could not mend. So the same repair
# runs again here, right after global routing and before any other repair,
# with the wires of the global route, rerouting each changed net before it
# is judged. Called by the route stage's repair_design_helper
# (flow/pre_global_route.tcl) inside the stage's procedure.

source $::env(PROJECT_ROOT)/flow/clock_slew_procs.tcl

# Target: the SDC's clock-path limit less ROUTE_CLOCK_SLEW_MARGIN percent.
# The global route reads most clock pins above extraction (release 1.0's
# worst extracted pin, 112.1 ps at SS, read 125.7 ps), but run 18's gated
# capture and side clock nets read up to 27% below it; the margin covers
# those (flow/config.mk).
set ::slew_target [clock_slew_target $::env(ROUTE_CLOCK_SLEW_MARGIN)]
set ::clock_slew_wires global_route
set ::slew_resize 0
set ::slew_clone_least 2
set ::slew_passes 3

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
repair_slow_tree_nets "after global routing"
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_slew.rpt
set ::clock_slew_wires placement
estimate_parasitics -global_routing
