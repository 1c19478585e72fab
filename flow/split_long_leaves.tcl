# ============================================================================
# split_long_leaves.tcl - local buffers on clock leaf nets spread too wide
# ============================================================================

# Behind a clock gate the tree builder spreads its branch buffers over the
# box of all the gate's registers, so some leaf buffers sit 60 to 170 um
# from their registers, and on run 9 those registers saw up to 120 ps of
# clock slew at the typical corner against 60. Each such net keeps its
# driver, and its registers go in groups of short span onto one buffer per
# group, placed at the group's centre. With a limit of 50 um, a leaf 40 um
# from its registers read 57 ps of wire delay and 173 ps of slew at the fast
# corner on global-route wires (10.7 and 33 ps on the placement estimate)
# and missed hold by 38 ps, so the limit is 30 um. The tree builder's dummy
# load inverters (clkload*) count as loads and move with their group: in run
# 10, every leaf net that still spread over 30 um carried one, and a split
# that refused them left 27 register clock pins over the slew limit.

set leaf_span_limit  30.0
set group_span_limit 20.0
set leaf_buffer      BUFx12_ASAP7_75t_L

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Half perimeter of the box around the given entries {iterm x y}, in um
proc entries_span {entries} {
    set xs {}
    set ys {}
    foreach entry $entries {
        lappend xs [lindex $entry 1]
        lappend ys [lindex $entry 2]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Leaf nets: driven by a tree buffer or a clock gate, loaded by registers
# and dummy loads only, and spread wide with their driver
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_master [[$driver getInst] getMaster]
    if {![string match BUF* [$driver_master getName]] && ![string match ICG* [$driver_master getName]]} continue
    set entries {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set dummy_load [string match clkload* [[$iterm getInst] getName]]
        if {[$master isBlock] || !([$master isSequential] || $dummy_load)} {
            set leaf 0
            break
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend entries [list $iterm [expr {$x / $micron}] [expr {$y / $micron}]]
    }
    if {!$leaf || [llength $entries] < 2} continue
    lassign [[$driver getInst] getLocation] x y
    set source [list $driver [expr {$x / $micron}] [expr {$y / $micron}]]
    if {[entries_span [concat [list $source] $entries]] > $leaf_span_limit} {
        lappend long_nets [list $net $entries]
    }
}

# Groups along the strip
set inserted 0
foreach item $long_nets {
    lassign $item net entries
    set groups {}
    set group {}
    foreach entry [lsort -real -index 1 $entries] {
        if {[llength $group] > 0 && [entries_span [concat $group [list $entry]]] > $group_span_limit} {
            lappend groups $group
            set group {}
        }
        lappend group $entry
    }
    lappend groups $group

    set net_name [$net getName]
    set stem [string map {/ _ [ _ ] _ \\ _ . _} $net_name]
    set index 0
    foreach group $groups {
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $group {
            lappend pins [get_pins [[lindex $entry 0] getName /]]
            set sum_x [expr {$sum_x + [lindex $entry 1]}]
            set sum_y [expr {$sum_y + [lindex $entry 2]}]
        }
        set count [llength $group]
        insert_buffer -buffer_cell $leaf_buffer -load_pins $pins \
            -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
            -buffer_name ${stem}_split_$index -net_name ${stem}_split_$index
        set new_net [[lindex $group 0 0] getNet]
        if {$new_net eq $net} {
            error "the registers of $net_name stayed on it after a buffer was inserted"
        }
        $new_net setSigType CLOCK
        incr index
        incr inserted
    }
    puts [format "Leaf %s: %d registers over %.1f um in %d groups" \
        $net_name [llength $entries] [entries_span $entries] [llength $groups]]
}
puts "Long clock leaf nets: [llength $long_nets], $inserted buffers"
