# ============================================================================
# tree_clock_window.tcl - clock window repair at the end of the tree stage
# ============================================================================
#
# Run 18's core tree spread over 128.2 ps at SS on the tree stage's
# estimate, 124.3 ps on its global route and 122.1 ps on the final report's
# extraction, so the window was set when the tree stage ended. Its late
# sinks sat in the correlator's gated sub-trees (divisor and divider step
# clocks, about 475 ps behind a delay buffer, the gate and four levels of
# their own), its early ones on the dividers' load clock (about 354 ps),
# and the bulk spread too: 60 ps between its 5% and 95% points. The clock
# window ECO after detailed routing then swapped 137 tree cells and moved
# the tails by up to 50 ps after the last hold repair, which left scan hops
# 8.6 ps short of hold at FF. This session swaps tree cells between
# threshold variants on the tree stage's estimate (clock wires on M5), with
# the procedures and guards of flow/clock_window_procs.tcl, so that the hold
# repairs on the global route's wires see the tree as it will stay. Hold is
# not guarded here, since every later hold session repairs it. A window left
# over the target is written down and not an error: the ECO after detailed
# routing judges the window on extracted wires.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TREE_WINDOW_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(ASHTABULA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/clock_slew_procs.tcl
source $::env(PROJECT_ROOT)/flow/clock_window_procs.tcl
set ::window_target        [expr {double($::env(TREE_CLOCK_WINDOW))}]
set ::window_setup_reserve [expr {double($::env(TREE_CLOCK_SETUP_RESERVE))}]
set ::window_hold_reserves none
set ::window_slew_target   [clock_slew_target $::env(SLEW_MARGIN)]
set ::window_rounds        $::env(TREE_CLOCK_ROUNDS)
set ::window_refresh       {estimate_parasitics -placement}

set swaps {}
foreach clock [split $::env(TREE_CLOCK_NAMES)] {
    lassign [window_repair_clock $clock] window clock_swaps
    lappend swaps {*}$clock_swaps
    puts [format "tree clock window %s: %.1f ps on the estimate, target %.1f ps%s" $clock $window \
        $::window_target [expr {$window > $::window_target ? ", over" : ""}]]
}
foreach swap $swaps {
    puts "tree clock window swap: [join $swap { }]"
}
puts "tree clock window: [llength $swaps] tree cells swapped"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The new masters keep their sites: the placement must stay legal
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(TREE_WINDOW_OUTPUT).odb
