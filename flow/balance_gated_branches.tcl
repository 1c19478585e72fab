# ============================================================================
# balance_gated_branches.tcl - delay early clock gate branches to the mean
# ============================================================================

# The tree builder balances the branches behind clock gates only coarsely,
# and some reach their registers 40 to 60 ps before the free registers. Each
# such branch gets buffers in front of its gate until its mean arrival meets
# the mean of the free registers. Late branches are left as built.

# Register clock pins fed through a clock gate's output, through tree
# buffers only
proc gated_register_pins {gate} {
    set pins {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend pending [[[$iterm getInst] getFirstOutput] getNet]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
                lappend pins [get_full_name [get_pins [$iterm getName /]]]
            }
        }
    }
    return $pins
}

# Mean slow-corner arrival over the named pins, in ps
proc mean_slow_arrival {clock pin_names} {
    set total 0.0
    set count 0
    foreach name $pin_names {
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
        if {![dict exists $arrival $clock slow]} continue
        set total [expr {$total + [dict get $arrival $clock slow] * 1e12}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

set block [ord::get_db_block]
set tolerance  10.0
set step_guess 25.0

# Branches of core_clk, SRAM gates left out (they sit one level up the tree)
sta::worst_slack_cmd max
set branches {}
set gated_names {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[dict exists $::sram_clock_gates [$inst getName]]} continue
    set pins [gated_register_pins $inst]
    if {[llength $pins] == 0} continue
    set mean [mean_slow_arrival core_clk $pins]
    if {$mean == 0.0} continue
    dict set branches [$inst getName] [list $mean $pins]
    lappend gated_names {*}$pins
}

# Free registers of core_clk
set free_pins {}
set gated_lookup {}
foreach name $gated_names {
    dict set gated_lookup $name 1
}
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_register_clock"] {
    set name [get_full_name $pin]
    if {![dict exists $gated_lookup $name]} {
        lappend free_pins $name
    }
}
set target [mean_slow_arrival core_clk $free_pins]
puts [format "Free core_clk registers: %d, mean %.1f ps at the slow corner" [llength $free_pins] $target]

# Buffers in front of each early gate
set inserted 0
dict for {name entry} $branches {
    lassign $entry mean pins
    set count [expr {int(round(($target - $mean) / $step_guess))}]
    if {$target - $mean < $tolerance || $count < 1} continue
    set gate [$block findInst $name]
    set gate_clock [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    for {set index 0} {$index < $count} {incr index} {
        set buffer_name [string map {/ _ [ _ ] _ \\ _ . _} $name]_pad_$index
        insert_buffer -buffer_cell $::padding_cell -load_pins [get_pins [$gate_clock getName /]] \
            -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
        incr inserted
    }
    sta::worst_slack_cmd max
    puts [format "Gate %s: %d registers at %.1f ps, %d buffers, now %.1f ps" \
        $name [llength $pins] $mean $count [mean_slow_arrival core_clk $pins]]
}
puts "Gated branches padded with $inserted buffers"
