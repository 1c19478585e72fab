# ============================================================================
# shift_hold.tcl - hold repair in scan shift on its own session
# ============================================================================

# The flow times the functional mode alone. In shift one test clock reaches
# all six trees and every input counts from its mean arrival, so on run 9
# the lane inputs and scan_in missed hold by up to 68 ps at the slow corner
# while func had 2 ns to spare on them. This session reads a stage's
# database with the shift constraints, repairs hold alone and hands the
# database on. It runs twice: after the tree stage on placement wires
# (SHIFT_HOLD_STAGE=cts), and after global routing on its wires
# (SHIFT_HOLD_STAGE=route), since in run 10 the lane inputs drifted by
# about 35 ps from the placement estimate to the extracted wires.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_ROOT)/flow/hold_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SHIFT_HOLD_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The flow's dont-use list, which a stage's own script sets and a session
# read from a database does not. Without it, run 18's shift sessions placed
# 736 HB4xp67 delay cells of about 120 ps, and one of them, on a path that
# the func mode shares, left func setup 27.3 ps short at SS on the routed
# block.
set_dont_use $::env(DONT_USE_CELLS)

set routed [expr {$::env(SHIFT_HOLD_STAGE) eq "route"}]
set prefix [expr {$routed ? "ROUTE_" : ""}]
if {$routed && ![grt::have_routes]} {
    error "shift hold repair after global routing found no global routes in $::env(SHIFT_HOLD_INPUT).odb"
}

proc estimate_wires {routed} {
    if {$routed} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The input budgets count from the mean arrival on the built tree
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(ASHTABULA_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_wires $routed

# Input margin
# Every hop of a chain is timed in shift, and a bare hop inside one leaf has
# only about 6 ps of hold slack at the fast corner, so the repair margin
# stays small. The inputs, whose drift comes from long port wires and from
# the trees' arrivals moving apart on extracted wires, get their margin as a
# lower minimum input delay instead, from the worst reference pin (the
# constraints give each of them a minimum of 0).
source $::env(PROJECT_ROOT)/flow/hold_reference.tcl
set input_margin $::env(${prefix}SHIFT_HOLD_INPUT_MARGIN)
dict for {clock ports} [referenced_inputs] {
    retime_input_references $clock $ports [expr {-$input_margin}]
}

# On the global route's wires, hold is repaired with the clock-path derates
# widened for the drift to extracted wires (flow/hold_clock_derate.tcl)
if {$routed} {
    source $::env(PROJECT_ROOT)/flow/hold_clock_derate.tcl
    clock_derate_widen $::env(ROUTE_HOLD_CLOCK_DERATE)
}

puts "Shift slack before repair, worst of all corners"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup in shift has the test period to spare, so only hold is repaired
if {$routed} {
    global_route -start_incremental
}
repair_timing -hold -hold_margin $::env(${prefix}SHIFT_HOLD_SLACK_MARGIN) -verbose

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
if {$routed} {
    global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
}

# Endpoints that the repair left under half its margin get a buffer each
source $::env(PROJECT_ROOT)/flow/hold_leftovers.tcl
mend_hold_leftovers [expr {$routed ? "global_route" : "placement"}] BUFx2_ASAP7_75t_R 3 \
    [expr {$::env(${prefix}SHIFT_HOLD_SLACK_MARGIN) / 2.0}]

estimate_wires $routed
puts "Shift slack after repair, worst of all corners"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(RESULTS_DIR)/$::env(SHIFT_HOLD_OUTPUT).odb
