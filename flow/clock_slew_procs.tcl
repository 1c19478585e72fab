# ============================================================================
# clock_slew_procs.tcl - repair of clock tree nets over a slew target
# ============================================================================
#
# Procedures of the clock slew repair, sourced by the tree stage
# (flow/repair_clock_slew.tcl, on the placement estimate) and by the route
# stage (flow/route_clock_slew.tcl, on the global route's wires). The caller
# sets ::slew_target (ps) and, for the global route, ::clock_slew_wires.
#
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

# The SDC's clock-path limit less a margin in percent
proc clock_slew_target {margin} {
    set handle [open $::env(ASHTABULA_SDC)]
    set text [read $handle]
    close $handle
    if {![regexp -line {^set_max_transition -clock_path (\S+) \[all_clocks\]$} $text -> limit]} {
        error "$::env(ASHTABULA_SDC) sets no transition limit on clock paths"
    }
    return [expr {$limit * (1.0 - $margin / 100.0)}]
}
set ::slew_rounds 3

# Leaf buffers resized on nets still over the target. On the global route's
# wires the resizer refuses any command after such a swap (EST-0104, seen in
# a trial on run 17b's global-route block), so the route stage leaves sizes
# to the tree stage.
set ::slew_resize 1

# Fewest loads of a net whose driver is copied. On the global route a net
# of three loads, one of them 77 um from the driver, read 86.2 ps at SS
# after the route stage's repair (run 18), so the route stage copies the
# drivers of nets of two loads and more.
set ::slew_clone_least 4

# Passes of moves, sizes and copies. A later pass takes the nets that the
# first left over, or that its own legalization and copies pushed over: in
# run 21's global-route stage clknet_5_19__leaf_core_clk_regs went from
# 64.9 to 61.8 ps by a move in round 1 and read 73.8 ps at the end.
set ::slew_passes 1

# Hooks are sourced inside a procedure, so the procedures below read these
# as globals
set block    [ord::get_db_block]
set ::micron [expr {double([$block getDbUnitsPerMicron])}]

# Wires estimated again, then a timing update, since a vertex's slew is
# read as it stands and the estimate alone leaves the old figure there. With
# ::clock_slew_wires set to global_route, the nets changed since the last
# update are routed again first (the caller has started the incremental
# global route) and the wires come from the global route.
proc update_estimate {} {
    if {[info exists ::clock_slew_wires] && $::clock_slew_wires eq "global_route"} {
        global_route -end_incremental
        global_route -start_incremental
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    sta::worst_slack_cmd max
}

# On the global route's wires, the repair's own moves are routed in an open
# incremental global route, but the resizer's commands must find it closed
# and the wires estimated (EST-0104 otherwise); they route their own changes.
proc close_incremental_route {} {
    if {[info exists ::clock_slew_wires] && $::clock_slew_wires eq "global_route"} {
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
}

proc open_incremental_route {} {
    if {[info exists ::clock_slew_wires] && $::clock_slew_wires eq "global_route"} {
        global_route -start_incremental
    }
}

# Worst late slew at the given pin over both corners, in ps
array set scene_keys {}
set ::slew_scenes [sta::parse_scenes_or_all scene_keys]

proc worst_pin_slew {name} {
    set worst 0.0
    foreach vertex [[get_pins $name] vertices] {
        foreach edge {rise fall} {
            set value [$vertex slew_scenes_string $edge $::slew_scenes max 0 3]
            if {[string is double -strict $value] && $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

# Tree nets driven by a buffer that a buffer or gate drives, with their
# worst load pin slew
proc slow_tree_nets {target} {
    set found {}
    foreach net [sta::find_all_clk_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set input_net [[[$driver getInst] findITerm A] getNet]
        if {$input_net eq "NULL" || [$input_net getFirstOutput] eq "NULL"} continue
        set worst 0.0
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            set slew [worst_pin_slew [$iterm getName /]]
            if {$slew > $worst} {
                set worst $slew
            }
        }
        if {$worst > $target && [llength $loads] >= 1} {
            lappend found [list $net $driver $loads $worst]
        }
    }
    return $found
}

# Centre of the given pins, in database units
proc pins_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# ----------------------------------------------------------------------------
# Driver moves
# ----------------------------------------------------------------------------
# Each driver over the target moves towards the centre of its loads, and
# the cells are legalized before the move is judged. A move that puts the
# driver's own input net over the target, or gains nothing, is undone, and
# the next round tries half the distance. On the tree of 267cbbd a leaf
# buffer stood 124 um from the one split buffer that it drives, and the full
# move would only have carried that wire onto its input net.
proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [worst_pin_slew [$iterm getName /]]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc legalize {} {
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
}

proc move_slow_drivers {target rounds} {
    set moves 0
    set fractions {}
    for {set round 1} {$round <= $rounds} {incr round} {
        update_estimate
        set trials {}
        foreach item [slow_tree_nets $target] {
            lassign $item net driver loads worst
            set driver_inst [$driver getInst]
            set name [$driver_inst getName]
            set fraction [expr {[dict exists $fractions $name] ? [dict get $fractions $name] : 1.0}]
            lassign [$driver_inst getLocation] old_x old_y
            lassign [pins_centre $loads] centre_x centre_y
            set new_x [expr {round($old_x + $fraction * ($centre_x - $old_x))}]
            set new_y [expr {round($old_y + $fraction * ($centre_y - $old_y))}]
            if {abs($new_x - $old_x) + abs($new_y - $old_y) < $::micron} continue
            $driver_inst setLocation $new_x $new_y
            lappend trials [list $net $driver_inst $worst $old_x $old_y $fraction]
        }
        if {[llength $trials] == 0} break

        legalize
        update_estimate
        foreach trial $trials {
            lassign $trial net driver_inst worst old_x old_y fraction
            set name [$driver_inst getName]
            set now [worst_load_slew $net]
            set input_worst [worst_load_slew [[$driver_inst findITerm A] getNet]]
            if {$input_worst > $target || $now >= $worst} {
                $driver_inst setLocation $old_x $old_y
                dict set fractions $name [expr {$fraction / 2.0}]
                puts [format "Clock slew round %d: %s %.1f ps, move of %.2f undone (%.1f ps, input net %.1f ps)" \
                    $round [$net getName] $worst $fraction $now $input_worst]
                continue
            }
            incr moves
            lassign [$driver_inst getLocation] x y
            puts [format "Clock slew round %d: %s %.1f ps to %.1f ps, driver moved %.1f um, input net %.1f ps" \
                $round [$net getName] $worst $now \
                [expr {(abs($x - $old_x) + abs($y - $old_y)) / $::micron}] $input_worst]
        }
        legalize
    }
    return $moves
}

# Loads of the nets still over
# Their BUFx16f leaf buffers take the x12 size, which halves the pin load
# at the end of the wire. A leaf buffer whose own net would go over the
# target keeps its size.
proc resize_slow_loads {target} {
    set small_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set large_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set resized {}
    update_estimate
    foreach item [slow_tree_nets $target] {
        lassign $item net driver loads worst
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[$inst getMaster] ne $large_master} continue
            $inst swapMaster $small_master
            lappend resized $inst
        }
    }
    update_estimate
    set kept 0
    foreach inst $resized {
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net eq "NULL"} continue
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal] && [worst_pin_slew [$iterm getName /]] > $target} {
                $inst swapMaster $large_master
                incr kept
                break
            }
        }
    }
    return [expr {[llength $resized] - $kept}]
}

# Drivers of the nets still over
# Where the loads themselves lie far apart, no place of the driver serves
# them all. On the placed block with spare cells a leaf-level net kept
# 109.8 ps after its driver stood at the centre of its 14 leaf buffers. The
# loads of such a net are cut in two halves across the longer side of their
# box, and a copy of the driver, on the same input net and so at the same
# depth, drives the second half from its centre while the driver moves to
# the centre of the first. The copy is undone where either half stays over
# the net's old figure, or where the input net goes over the target and the
# worst of the three nets is no better than the worst of the two before.
proc clone_slow_drivers {target} {
    set block [ord::get_db_block]
    set clones 0
    update_estimate
    foreach item [slow_tree_nets $target] {
        lassign $item net driver loads worst
        if {[llength $loads] < $::slew_clone_least} continue
        set driver_inst [$driver getInst]
        set input_net [[$driver_inst findITerm A] getNet]
        set input_before [worst_load_slew $input_net]
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set ordered [lsort -command [list apply {{axis a b} {
            set first  [lindex [[$a getInst] getLocation] $axis]
            set second [lindex [[$b getInst] getLocation] $axis]
            expr {$first < $second ? -1 : ($first > $second ? 1 : 0)}}} $axis] $loads]
        set half [expr {[llength $ordered] / 2}]
        set first_half  [lrange $ordered 0 [expr {$half - 1}]]
        set second_half [lrange $ordered $half end]

        # The copy comes in as a buffer in front of the second half, then
        # takes the driver's input net and master
        lassign [$driver_inst getLocation] old_x old_y
        lassign [pins_centre $second_half] x y
        set stem [string map {/ _ [ _ ] _ \\ _ . _} [$driver_inst getName]]
        set load_pins {}
        foreach iterm $second_half {
            lappend load_pins [get_pins [$iterm getName /]]
        }
        close_incremental_route
        insert_buffer -buffer_cell [[$driver_inst getMaster] getName] -load_pins $load_pins \
            -location [list [expr {$x / $::micron}] [expr {$y / $::micron}]] \
            -buffer_name ${stem}_copy -net_name ${stem}_copy
        open_incremental_route
        set copy_net [[lindex $second_half 0] getNet]
        set copy [[$copy_net getFirstOutput] getInst]
        $copy_net setSigType CLOCK
        set copy_input [$copy findITerm A]
        $copy_input disconnect
        $copy_input connect $input_net
        lassign [pins_centre $first_half] x y
        $driver_inst setLocation $x $y
        legalize
        update_estimate

        set first_worst  [worst_load_slew $net]
        set second_worst [worst_load_slew $copy_net]
        set input_worst  [worst_load_slew $input_net]
        set failed [expr {max($first_worst, $second_worst) >= $worst ||
            ($input_worst > $target && max($first_worst, $second_worst, $input_worst) >= max($worst, $input_before))}]
        # On the global route's wires a copy stays: undone there by odb
        # calls, it left the resizer refusing the stage's next command
        # (EST-0104, seen on run 19's tree with the 62.4 ps target)
        if {$failed && [info exists ::clock_slew_wires] && $::clock_slew_wires eq "global_route"} {
            incr clones
            puts [format "Clock slew: %s %.1f ps, driver copied and kept, %.1f and %.1f ps, input net %.1f ps" \
                [$net getName] $worst $first_worst $second_worst $input_worst]
            continue
        }
        if {$failed} {
            # Undone in the database, since the timer's netlist commands
            # leave the resizer refusing (EST-0104) on the global route's
            # wires
            foreach iterm $second_half {
                $iterm disconnect
                $iterm connect $net
            }
            odb::dbInst_destroy $copy
            odb::dbNet_destroy $copy_net
            $driver_inst setLocation $old_x $old_y
            update_estimate
            puts [format "Clock slew: %s %.1f ps, copy undone (%.1f and %.1f ps, input net %.1f ps)" \
                [$net getName] $worst $first_worst $second_worst $input_worst]
            continue
        }
        incr clones
        puts [format "Clock slew: %s %.1f ps, driver copied, %d and %d loads at %.1f and %.1f ps, input net %.1f ps" \
            [$net getName] $worst [llength $first_half] [llength $second_half] \
            $first_worst $second_worst $input_worst]
    }
    legalize
    return $clones
}

# Worst slew over every pin of every tree net, with its pin
proc worst_tree_pin {} {
    update_estimate
    set worst 0.0
    set worst_name ""
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            set name [$iterm getName /]
            set slew [worst_pin_slew $name]
            if {$slew > $worst} {
                set worst $slew
                set worst_name $name
            }
        }
    }
    return [list $worst $worst_name]
}

# Moves, sizes and a report, run after the tree is built and again at the
# end of the tree stage, once the repairs after it have been legalized
proc repair_slow_tree_nets {stage} {
    set moves 0
    set resized 0
    set clones 0
    for {set pass 1} {$pass <= $::slew_passes} {incr pass} {
        incr moves [move_slow_drivers $::slew_target $::slew_rounds]
        incr resized [expr {$::slew_resize ? [resize_slow_loads $::slew_target] : 0}]
        incr clones [clone_slow_drivers $::slew_target]
        update_estimate
        set left [slow_tree_nets $::slew_target]
        if {[llength $left] == 0 || $pass == $::slew_passes} break
        puts [format "Clock slew %s: %d tree nets over %.1f ps after pass %d, once more" \
            $stage [llength $left] $::slew_target $pass]
    }
    foreach item $left {
        puts [format "Clock slew over %.1f ps: %s %.1f ps" $::slew_target [[lindex $item 0] getName] [lindex $item 3]]
    }
    lassign [worst_tree_pin] worst worst_name
    puts [format "Clock slew %s, target %.1f ps: %d drivers moved, %d leaf buffers resized to BUFx12_ASAP7_75t_L, %d drivers copied, %d buffer-driven tree nets over, worst pin %.1f ps (%s)" \
        $stage $::slew_target $moves $resized $clones [llength $left] $worst $worst_name]
}

