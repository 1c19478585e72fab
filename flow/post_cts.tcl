# ============================================================================
# post_cts.tcl - SRAM clocks, root padding, then timing repair
# ============================================================================

# SRAM clock gates back on the register tree
source $::env(PROJECT_ROOT)/flow/join_sram_clocks.tcl

# ----------------------------------------------------------------------------
# Arrivals on the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Local buffers where a leaf buffer sits far from its registers
source $::env(PROJECT_ROOT)/flow/split_long_leaves.tcl

# The tree builder's delay buffers out of late core branches
source $::env(PROJECT_ROOT)/flow/trim_delay_chains.tcl
puts "Delay chains: [trim_delay_chains core_clk] delay buffers taken out of the core tree"

# Drivers moved and loads resized where a tree net is over the slew target
source $::env(PROJECT_ROOT)/flow/repair_clock_slew.tcl

# Hooks are sourced inside a procedure, so the procedures below read these
# as globals.
#
# Root padding targets on the placement estimate: 350 ps plus the amount by
# which run 10's estimate of each tree's mean exceeded its extracted figure
# (core 28.0, lanes 4.3, 16.1, 15.3 and 6.0, APB 6.7 ps).
set ::padding_target {
    core_clk  378.0
    lane0_clk 354.0
    lane1_clk 366.0
    lane2_clk 365.0
    lane3_clk 356.0
    apb_clk   357.0
}
set ::padding_cell BUFx4_ASAP7_75t_L

# Sizes tried on the last padding buffer, for a step finer than one buffer
set ::padding_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                     BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L}

# Gated branches first, since they move the mean
source $::env(PROJECT_ROOT)/flow/balance_gated_branches.tcl

# ----------------------------------------------------------------------------
# Root padding
# ----------------------------------------------------------------------------
# The neighbours' trees and the port budgets assume 350 ps of insertion, so
# each balanced tree is padded at its root with buffers between the clock
# port and the tree's first buffer until its mean arrival at the slow corner
# comes within half a buffer of the target. The tree itself stays as built.

# Slow-corner arrival at one pin, in ps
proc slow_arrival {clock pin_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    return [expr {[dict get $arrival $clock slow] * 1e12}]
}

# One buffer right behind the clock port, placed halfway between the port
# and the loads it takes. Beside the loads, every padding buffer sat at the
# tree's root and left the port's own driver 90 to 130 um of wire, which read
# up to 150 ps of slew at the slow corner.
proc insert_root_buffer {clock index} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock]
    set net [$bterm getNet]
    lassign [[[lindex [$net getITerms] 0] getInst] getLocation] load_x load_y
    lassign [$bterm getFirstPinLocation] found port_x port_y
    set x [expr {($load_x + $port_x) / 2}]
    set y [expr {($load_y + $port_y) / 2}]
    set micron [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::padding_cell -net [get_nets [$net getName]] \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
        -buffer_name ${clock}_root_pad_$index -net_name ${clock}_root_pad_$index
}

# Every buffer delays all sinks alike, so the mean follows the arrival at
# the tree's first buffer, which is cheap to read after each insertion. The
# APB tree is padded too, since in shift one test clock drives every tree.
foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk apb_clk} {
    set built [mean_clock_arrival $clock slow]
    set port_net [[$block findBTerm $clock] getNet]
    set tree_input [lindex [$port_net getITerms] 0]
    set tree_pin [$tree_input getName /]
    set base [slow_arrival $clock $tree_pin]
    set predicted $built
    set step 25.0
    set count 0
    while {[dict get $::padding_target $clock] - $predicted > $step / 2.0 && $count < 30} {
        insert_root_buffer $clock $count
        incr count
        set previous $predicted
        set predicted [expr {$built + [slow_arrival $clock $tree_pin] - $base}]
        set step [expr {$predicted - $previous}]
    }

    # Last buffer resized to the size nearest the target. In run 10 the
    # 22 ps step left lane 2 at 7.5 ps over its target. A resized cell
    # loses its wire estimate, so each trial estimates the wires again.
    if {$count > 0} {
        set target [dict get $::padding_target $clock]
        set last [[lindex [$port_net getITerms] 0] getInst]
        if {![string match ${clock}_root_pad_* [$last getName]]} {
            error "the clock port $clock drives [$last getName], not its last padding buffer"
        }
        set best_cell $::padding_cell
        set best_error [expr {abs($target - $predicted)}]
        foreach cell $::padding_sizes {
            $last swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set trial [expr {$built + [slow_arrival $clock $tree_pin] - $base}]
            if {abs($target - $trial) < $best_error} {
                set best_cell $cell
                set best_error [expr {abs($target - $trial)}]
            }
        }
        $last swapMaster [[ord::get_db] findMaster $best_cell]
        estimate_parasitics -placement
        set predicted [expr {$built + [slow_arrival $clock $tree_pin] - $base}]
        puts [format "Root padding %-10s last buffer %s, %6.1f ps by estimate" $clock $best_cell $predicted]
    }
    set mean [mean_clock_arrival $clock slow]
    puts [format "Root padding %-10s built %6.1f ps, %2d buffers, mean %6.1f ps at the slow corner" \
        $clock $built $count $mean]
}

# ----------------------------------------------------------------------------
# Scan order on the built tree
# ----------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/scan/order_by_leaf.tcl

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built. SDC_FILE is unset by this stage, so the
# path comes in ASHTABULA_SDC.
read_sdc $::env(ASHTABULA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Input references and margins
# Each input counts from the worst reference pin that sign-off can pick
# (flow/hold_reference.tcl). Repair sees the frame inputs' minimum input
# delay HOLD_INPUT_MARGIN lower, and the APB inputs at the constraints'
# minimum of 0.
source $::env(PROJECT_ROOT)/flow/hold_reference.tcl
set input_margins [dict create core_clk $::env(HOLD_INPUT_MARGIN) apb_clk 0]
dict for {clock ports} [referenced_inputs] {
    retime_input_references $clock $ports [expr {-[dict get $input_margins $clock]}]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Clock slew on the legalized tree
# ----------------------------------------------------------------------------
# The padding, the timing repair and their legalization move tree cells, so
# the nets over the slew target are repaired again on the legal placement
repair_slow_tree_nets "at the end of the tree stage"
check_placement -verbose

estimate_parasitics -placement
puts "Slack after repair, worst of all corners"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
