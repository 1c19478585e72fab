# ============================================================================
# join_sram_clocks.tcl - SRAM clock gates onto leaf nets of the tree
# ============================================================================

# Leaf nets of the free register tree
# Walk from the clock port through tree buffers only, so that no SRAM clock
# gate can land behind another clock gate.
proc free_leaf_nets {port} {
    set block [ord::get_db_block]
    set leaves {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set has_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[$iterm getInst] getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                set has_register 1
            }
        }
        if {$has_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

set block [ord::get_db_block]
set leaf_nets [free_leaf_nets core_clk]
if {[llength $leaf_nets] == 0} {
    error "core_clk has no free leaf net to take the SRAM clock gates"
}

# Each gate joins the net one level above the leaf net whose driver stands
# nearest, which makes up for the gate's own delay to the macro pin
dict for {gate_name old_net} $::sram_clock_gates {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "SRAM clock gate $gate_name is gone after the tree"
    }
    lassign [$gate getLocation] gate_x gate_y
    set best_net ""
    set best_distance 0
    foreach net $leaf_nets {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best_net eq "" || $distance < $best_distance} {
            set best_net $net
            set best_distance $distance
        }
    }
    set leaf_driver [[$best_net getFirstOutput] getInst]
    set parent_net ""
    foreach iterm [$leaf_driver getITerms] {
        if {[$iterm isInputSignal]} {
            set parent_net [$iterm getNet]
        }
    }
    if {$parent_net eq "" || $parent_net eq "NULL"} {
        error "leaf driver [$leaf_driver getName] has no input net"
    }
    [$gate findITerm CLK] connect $parent_net
    puts [format "SRAM clock gate %s on %s, leaf driver %.1f um away" $gate_name [$parent_net getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
