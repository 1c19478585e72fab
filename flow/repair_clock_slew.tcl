# ============================================================================
# repair_clock_slew.tcl - drivers of slow clock nets moved, loads resized
# ============================================================================

# The tree builder hangs up to 15 leaf buffers on each buffer of its last
# branch level and leaves that buffer at its branch point, which can lie at
# one corner of its loads. On the tree of 267cbbd the far leaf buffers sat 30
# to 45 um of M5 wire from it and read up to 105 ps of slew at both corners
# by the placement estimate (112.1 ps at SS extracted), since the wire and
# not the driver sets it. Each buffer-driven tree net over the target gets
# its driver moved to the centre of its loads, and where that is not enough
# its BUFx16f loads take the x12 size. The depth of the tree stays as built
# below its root. A copy of the driver takes half the loads only after the
# move and the sizes, since as a first step it only carried the same wire
# onto the net above. Nets of a clock gate are left to the gate's size.

# Target: the SDC's clock-path limit less the flow's slew margin, which
# covers the step from the placement estimate to extracted wires
source $::env(PROJECT_ROOT)/flow/clock_slew_procs.tcl
set ::slew_target [clock_slew_target $::env(SLEW_MARGIN)]

# ----------------------------------------------------------------------------
# Clock ports
# ----------------------------------------------------------------------------
# The tree builder gives a clock port two loads, the tree's first buffer and
# a delay buffer, which can stand 110 um apart, and the padding buffers that
# come later sit on that net. Where a port's loads are over the target, one
# BUFx12 at their centre takes them, and the root padding takes its delay
# up in the mean.
set root_master BUFx12_ASAP7_75t_L
set root_nets {}
update_estimate
foreach net [sta::find_all_clk_nets] {
    if {[$net getFirstOutput] ne "NULL" || [llength [$net getBTerms]] != 1} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] < 2} continue
    set worst [worst_load_slew $net]
    if {$worst <= $::slew_target} continue
    set port [[lindex [$net getBTerms] 0] getName]
    lassign [pins_centre $loads] x y
    insert_buffer -buffer_cell $root_master -net [get_nets [$net getName]] \
        -location [list [expr {$x / $::micron}] [expr {$y / $::micron}]] \
        -buffer_name ${port}_root -net_name ${port}_root
    set root_net [[lindex $loads 0] getNet]
    if {[$root_net getFirstOutput] eq "NULL"} {
        error "the loads of clock port $port are not behind the inserted buffer"
    }
    $root_net setSigType CLOCK
    [[$block findBTerm $port] getNet] setSigType CLOCK
    dict set root_nets $port $root_net
    puts [format "Clock slew: port %s %.1f ps over %d loads, %s %s at their centre" \
        $port $worst [llength $loads] $root_master [[[$root_net getFirstOutput] getInst] getName]]
}


# ----------------------------------------------------------------------------
# Tree nets over the target
# ----------------------------------------------------------------------------
repair_slow_tree_nets "after the tree"

# ----------------------------------------------------------------------------
# Branches behind a port buffer
# ----------------------------------------------------------------------------
# The port's near load is often the tree builder's delay buffer for a small
# branch, which the far load's long wire from the port used to balance. Once
# both loads hang on the port buffer at their centre, that branch comes late:
# on the tree of 267cbbd lane 2's 29 sinks behind its delay buffer reached
# their registers 38.7 ps after the 533 of the main branch, and its port
# registers sat 35.3 ps from the mean. So the earliest branch gets buffers in
# front of it, at its first buffer, by the delay that puts the clock's mean
# arrival at the slow corner nearest the centre of its sinks' window, with
# the last buffer sized for the step. No sink, and so no port register, is
# then further from the mean than half the window.
set branch_cell  BUFx4_ASAP7_75t_L
set branch_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                  BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set branch_least 5.0

# Register and macro clock pins behind a tree pin, through buffers and gates.
# Only clock pins hang on tree nets.
proc branch_sink_pins {iterm} {
    set pins {}
    set pending [list [[[$iterm getInst] getFirstOutput] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
                set output [[$load getInst] getFirstOutput]
                if {$output ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[$master isBlock] || [$master isSequential]} {
                lappend pins [$load getName /]
            }
        }
    }
    return $pins
}

# Slow-corner arrivals of the given clock at the named pins, in ps
proc branch_arrivals {clock pin_names} {
    set times {}
    foreach name $pin_names {
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
        if {[dict exists $arrival $clock slow]} {
            lappend times [expr {[dict get $arrival $clock slow] * 1e12}]
        }
    }
    if {[llength $times] == 0} {
        error "no clock arrival of $clock behind [lindex $pin_names 0]"
    }
    return $times
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Largest distance of any sink from the mean, with the early branch's sinks
# delayed by the given amount
proc largest_offset {early others delay} {
    set times $others
    foreach time $early {
        lappend times [expr {$time + $delay}]
    }
    set centre [mean $times]
    return [expr {max([tcl::mathfunc::max {*}$times] - $centre, $centre - [tcl::mathfunc::min {*}$times])}]
}

# Lane trees only. The core tree takes no root padding that could give the
# delay back, and its window is closed by the ECO stage on the routed block.
set branch_buffers 0
dict for {port root_net} $root_nets {
    if {![string match lane*_clk $port]} continue
    update_estimate
    set branches {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pins [branch_sink_pins $iterm]
        if {[llength $pins] > 0} {
            lappend branches [list $iterm $pins [branch_arrivals $port $pins]]
        }
    }
    if {[llength $branches] < 2} continue
    set branches [lsort -command {apply {{a b} {
        expr {[mean [lindex $a 2]] < [mean [lindex $b 2]] ? -1 : 1}}}} $branches]
    lassign [lindex $branches 0] iterm pins early
    set others {}
    foreach branch [lrange $branches 1 end] {
        lappend others {*}[lindex $branch 2]
    }

    # Best delay in front of the earliest branch, in 0.5 ps steps
    set built [largest_offset $early $others 0.0]
    set wanted 0.0
    set best $built
    for {set delay 0.5} {$delay <= 100.0} {set delay [expr {$delay + 0.5}]} {
        set offset [largest_offset $early $others $delay]
        if {$offset < $best} {
            set wanted $delay
            set best $offset
        }
    }
    if {$wanted < $branch_least} continue

    set pin_name [$iterm getName /]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set stem [string map {/ _ [ _ ] _ \\ _ . _} [$inst getName]]
    set start [mean $early]
    set delay 0.0
    set step 25.0
    set count 0
    while {$count == 0 || ($wanted - $delay > $step / 2.0 && $count < 6)} {
        insert_buffer -buffer_cell $branch_cell -load_pins [get_pins $pin_name] \
            -location [list [expr {$x / $::micron}] [expr {$y / $::micron}]] \
            -buffer_name ${stem}_branch_$count -net_name ${stem}_branch_$count
        [$iterm getNet] setSigType CLOCK
        incr count
        update_estimate
        set previous $delay
        set delay [expr {[mean [branch_arrivals $port $pins]] - $start}]
        set step [expr {$delay - $previous}]
    }

    # Last buffer sized to the delay nearest the wanted one
    set last_inst [[[$iterm getNet] getFirstOutput] getInst]
    set best_cell $branch_cell
    set best_error [expr {abs($wanted - $delay)}]
    foreach cell $branch_sizes {
        $last_inst swapMaster [[ord::get_db] findMaster $cell]
        update_estimate
        set trial [expr {[mean [branch_arrivals $port $pins]] - $start}]
        if {abs($wanted - $trial) < $best_error} {
            set best_cell $cell
            set best_error [expr {abs($wanted - $trial)}]
        }
    }
    $last_inst swapMaster [[ord::get_db] findMaster $best_cell]
    update_estimate
    set delay [expr {[mean [branch_arrivals $port $pins]] - $start}]
    incr branch_buffers $count
    puts [format "Clock slew: port %s branch %s of %d sinks delayed %.1f ps (wanted %.1f) by %d buffers, last %s; largest offset from the mean %.1f ps, was %.1f" \
        $port [$inst getName] [llength $pins] $delay $wanted $count $best_cell \
        [largest_offset $early $others $delay] $built]
}
puts "Clock slew: [dict size $root_nets] port buffers, $branch_buffers branch buffers"
legalize
lassign [worst_tree_pin] worst worst_name
puts [format "Clock slew after the port branches: worst pin %.1f ps (%s)" $worst $worst_name]
