# ============================================================================
# pre_global_route.tcl - hold repair settings after global routing
# ============================================================================

# The repair after global routing reads its hold margin from the
# environment. Run 9 repaired hold at 5 ps on global-route wires and missed
# it by up to 4.1 ps at the fast corner on extracted ones.
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_SLACK_MARGIN)

# Setup first, then hold with a bound on its passes. On run 10 the hold
# repair took 29 minutes and 4,167 buffers for the 4,659 endpoints under its
# 10 ps margin, and left one scan input at -6.9 ps.
#
# The constraints come from the tree stage's written SDC, whose reference
# pins were chosen on the placement estimate. Once the global route's wires
# are estimated, each input gets the worst reference pin on them
# (flow/hold_reference.tcl), with the frame inputs ROUTE_HOLD_INPUT_MARGIN
# lower and the APB inputs at the constraints' minimum of 0.
rename ::repair_timing_helper ::flow_repair_timing_helper
proc ::repair_timing_helper {args} {
    set ::clock_tree_built 1
    source /opt/signoff/sdc.tcl
    source $::env(PROJECT_ROOT)/flow/hold_reference.tcl
    set margins [dict create core_clk $::env(ROUTE_HOLD_INPUT_MARGIN) apb_clk 0]
    dict for {clock ports} [written_referenced_inputs $::env(RESULTS_DIR)/4_cts.sdc] {
        retime_input_references $clock $ports [expr {-[dict get $margins $clock]}]
    }

    ::flow_repair_timing_helper -setup {*}$args

    # Hold with the clock-path derates widened for the drift from these
    # wires to extracted ones (flow/hold_clock_derate.tcl)
    source $::env(PROJECT_ROOT)/flow/hold_clock_derate.tcl
    clock_derate_widen $::env(ROUTE_HOLD_CLOCK_DERATE)
    ::flow_repair_timing_helper -hold -max_passes $::env(ROUTE_HOLD_MAX_PASSES) {*}$args

    # Endpoints that the repair left under half its margin get a buffer each
    source $::env(PROJECT_ROOT)/flow/hold_leftovers.tcl
    mend_hold_leftovers global_route BUFx2_ASAP7_75t_R 3 [expr {$::env(ROUTE_HOLD_SLACK_MARGIN) / 2.0}]
    clock_derate_restore
}

# Long wires are buffered whatever their estimated slew, since a weak driver
# on a long net over a macro read 30% more slew extracted than estimated
#
# Clock nets over the slew target on the global route's wires are repaired
# first (flow/route_clock_slew.tcl), before any other repair reads the tree
rename ::repair_design_helper ::flow_repair_design_helper
proc ::repair_design_helper {} {
    source $::env(PROJECT_ROOT)/flow/route_clock_slew.tcl
    log_cmd repair_design -verbose -slew_margin $::env(SLEW_MARGIN) \
        -max_wire_length $::env(ROUTE_MAX_WIRE_LENGTH)
}
