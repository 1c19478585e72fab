# ============================================================================
# eco_clock.tcl - clock window ECO on the routed block by threshold swaps
# ============================================================================

# The specification allows each core and lane tree 80 ps between its
# earliest and latest sink at the slow corner. On run 11 the core tree
# spread over 98.5 ps on extracted parasitics: its latest sinks (389 to
# 409 ps) all sat behind the buffers that split long leaves after the tree
# stage, and its earliest (310 to 329 ps) on the clock-gated branches of the
# correlator's hold and divider registers. The tree stage now repairs the
# window on its estimate (flow/tree_clock_window.tcl); this ECO takes what
# is left on the final report's extraction, with the guards of
# flow/clock_window_procs.tcl, hold among them, since the swaps come after
# the last hold repair. The routed wires stay as they are, and the
# parasitics of the final report hold for the new cells.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_CLOCK_INPUT).odb

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(ASHTABULA_SDC)
set_propagated_clock [all_clocks]

set spef $::env(ECO_CLOCK_SPEF)
if {![file exists $spef]} {
    error "clock ECO found no parasitics at $spef"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

source $::env(PROJECT_ROOT)/flow/clock_slew_procs.tcl
source $::env(PROJECT_ROOT)/flow/clock_window_procs.tcl
set ::window_target        [expr {double($::env(ECO_CLOCK_WINDOW))}]
set ::window_setup_reserve [expr {double($::env(ECO_CLOCK_SETUP_RESERVE))}]
set ::window_hold_reserves $::env(ECO_CLOCK_HOLD_RESERVES)
set ::window_slew_target   [clock_slew_target $::env(ECO_CLOCK_SLEW_MARGIN)]
set ::window_rounds        $::env(ECO_CLOCK_ROUNDS)
set ::window_refresh       {}

set swaps {}
set failures 0
foreach clock [split $::env(ECO_CLOCK_NAMES)] {
    lassign [window_repair_clock $clock] window clock_swaps
    lappend swaps {*}$clock_swaps
    if {$window > $::window_target} {
        puts [format "clock ECO %s: window %.1f ps over the ECO's target of %.1f ps" $clock $window $::window_target]
        incr failures
    }
}

# Then the mean arrival of each tree, by whole levels near its root
lassign [split $::env(ECO_CLOCK_MEAN_AIM)] mean_low mean_high
lassign [split $::env(ECO_CLOCK_MEAN_LIMITS)] limit_low limit_high
foreach clock [split $::env(ECO_CLOCK_NAMES)] {
    lassign [window_mean_clock $clock $mean_low $mean_high] mean clock_swaps
    lappend swaps {*}$clock_swaps
    if {$mean < $limit_low || $mean > $limit_high} {
        puts [format "clock ECO %s: mean arrival %.1f ps outside %.1f to %.1f ps" $clock $mean $limit_low $limit_high]
        incr failures
    }
}

foreach swap $swaps {
    puts "clock ECO swap: [join $swap { }]"
}
puts "clock ECO: [llength $swaps] tree cells swapped"

# The new masters keep their sites: the placement must stay legal
check_placement -verbose

write_db $::env(RESULTS_DIR)/$::env(ECO_CLOCK_OUTPUT).odb
if {$failures > 0} {
    error "clock ECO left $failures clock windows over its target or means outside the limits"
}
