# ============================================================================
# clock_window_procs.tcl - clock window repair by threshold swaps of tree cells
# ============================================================================
#
# Procedures of the clock window repair, sourced by the tree stage's session
# (flow/tree_clock_window.tcl, on the placement estimate) and by the final
# stage's clock window ECO (flow/eco/eco_clock.tcl, on the final report's
# extraction).
#
# The specification allows each core and lane tree 80 ps between its
# earliest and latest sink at the slow corner. A cell's low, regular and
# super-low threshold variants share one layout of pins, so the tree's
# buffers and clock gates are swapped between them: a tree cell that feeds
# only late sinks goes one step faster, one that feeds only early sinks one
# step slower. Each swap moves every sink below the cell by about the same
# amount, so a cell is taken only where none of its sinks would leave the
# window on the other side, and only where the registers whose timing the
# move spends keep their reserves. No wire changes.
#
# Guards, each a lesson of a run:
#   setup   the registers below keep ::window_setup_reserve of setup slack
#           on the side the move spends (release 1.0)
#   hold    the same for hold slack, before the swap on the step's
#           estimate and after it as timed, with the first reserve of
#           ::window_hold_reserves ("none" for no guard). Run 18's
#           ECO after detailed routing moved the core tree's tails by up to
#           50 ps and left scan hops 8.6 ps short of hold at FF, which the
#           swap step after it could not all mend. On that block the guard
#           alone stopped the ECO at 91.8 ps (471 cells refused), so the
#           rounds then go on with the next reserve of the list.
#   slew    a cell taken one step slower drives its net more weakly. In run
#           18 two pins below such swaps read 92.7 and 90.7 ps at SS on
#           sign-off's extraction, over the 80 ps clock-path limit; a swap
#           that leaves a load pin over ::window_slew_target is undone.
#   step    a swap that moves a sink past the window on the other side is
#           undone, and a round that widens the window is undone whole; an
#           undone cell is not taken again. On run 18's global route the
#           ECO without this went from 124.3 to 91.7 ps in five rounds and
#           back to 111.2 ps in the sixth.
#
# The caller sets ::window_target, ::window_setup_reserve,
# ::window_hold_reserves (reserves in ps, tried in turn, "none" for no
# hold guard), ::window_slew_target,
# ::window_rounds, and ::window_refresh, a command run after each batch of
# swaps so that the timer reads the new cells (the placement estimate loses
# a resized cell's wires; extracted parasitics stay).

set ::window_flavours {R L SL}
set ::window_step_estimate 8.0

proc window_flavour_of {master} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
        return [list $stem $flavour]
    }
    return {}
}

# The variant one step faster (+1) or slower (-1), or "" at the end
proc window_neighbour_master {master direction} {
    set parts [window_flavour_of $master]
    if {[llength $parts] == 0} {
        return ""
    }
    lassign $parts stem flavour
    set index [expr {[lsearch $::window_flavours $flavour] + $direction}]
    if {$index < 0 || $index >= [llength $::window_flavours]} {
        return ""
    }
    set name $stem[lindex $::window_flavours $index]
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Clock arrival at a register clock pin at the slow corner, midpoint of early
# and late, in ps; "" where the clock does not reach it
proc window_arrival_of {pin clock} {
    utl::redirectStringBegin
    report_arrival -scene slow -digits 3 $pin
    set output [utl::redirectStringEnd]
    foreach line [split $output "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge rise_early rise_late]} {
            error "clock window repair cannot read this report_arrival line: $line"
        }
        if {$name eq $clock && $edge eq "^" && $rise_early ne "---"} {
            return [expr {($rise_early + $rise_late) / 2.0 * 1.0}]
        }
    }
    return ""
}

# The sinks of a clock with their arrival, {pin_name arrival}
proc window_clock_arrivals {clock} {
    set result [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock"] {
        set time [window_arrival_of $pin $clock]
        if {$time ne ""} {
            dict set result [get_full_name $pin] $time
        }
    }
    return $result
}

# {earliest latest window 1%-point 99%-point}
proc window_of {arrivals} {
    set values [lsort -real [dict values $arrivals]]
    set count [llength $values]
    set low  [lindex $values 0]
    set high [lindex $values end]
    set q01  [lindex $values [expr {int(0.01 * $count)}]]
    set q99  [lindex $values [expr {min($count - 1, int(0.99 * $count))}]]
    return [list $low $high [expr {$high - $low}] $q01 $q99]
}

# ----------------------------------------------------------------------------
# Tree cells above each sink
# ----------------------------------------------------------------------------
# Buffers, inverters and clock gates from the sink up to the port, nearest
# first, as database instances
proc window_tree_path {pin_name} {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|ICG|CKINV)} $master]} break
        lappend path $inst
        set next "NULL"
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            if {[[$input getMTerm] getName] in {A CLK}} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return $path
}

# Worst slack of one kind at a register's data inputs (what a later clock
# spends on hold and an earlier one on setup) or at its outputs (the
# reverse), in the timer's units (ps for ASAP7's Liberty); the clock pin
# does not count
proc window_register_slack {pin_name side property} {
    set cell [get_cells -of_objects [get_pins $pin_name]]
    set room 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == $side"] {
        if {[get_property $pin is_register_clock]} continue
        set slack [get_property $pin $property]
        if {$slack eq "" || $slack eq "INF" || ![string is double -strict $slack]} continue
        set room [expr {min($room, $slack)}]
    }
    return $room
}

# A faster clock (+1) spends setup at the data inputs and hold at the
# outputs' paths; a slower one (-1) the reverse
proc window_setup_room {pin_name direction} {
    return [window_register_slack $pin_name [expr {$direction > 0 ? "input" : "output"}] slack_max]
}

proc window_hold_room {pin_name direction} {
    return [window_register_slack $pin_name [expr {$direction > 0 ? "output" : "input"}] slack_min]
}

# Earliest and latest sink under a tree cell
proc window_span_of {inst_name below arrivals} {
    set times {}
    foreach name [dict get $below $inst_name] {
        lappend times [dict get $arrivals $name]
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Worst late slew at the load pins of a cell's output net, in ps
proc window_load_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            foreach vertex [[get_pins [$load getName /]] vertices] {
                foreach edge {rise fall} {
                    set value [$vertex slew_scenes_string $edge $::window_slew_scenes max 0 3]
                    if {[string is double -strict $value] && $value > $worst} {
                        set worst $value
                    }
                }
            }
        }
    }
    return $worst
}

proc window_swap {inst_name master} {
    replace_cell $inst_name $master
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Repairs one clock's window. Returns {window swaps}, swaps as
# {clock round cell old_master new_master}.
proc window_repair_clock {clock} {
    array set scene_keys [list -scenes slow]
    set ::window_slew_scenes [sta::parse_scenes_or_all scene_keys]

    set reserves [lrange $::window_hold_reserves 1 end]
    set hold_reserve [lindex $::window_hold_reserves 0]
    if {$hold_reserve eq "none"} {
        set hold_reserve ""
    }
    set swaps {}
    set undone_rounds 0
    set tried [dict create]
    set hold_tried [dict create]
    set arrivals [window_clock_arrivals $clock]
    if {[dict size $arrivals] == 0} {
        error "clock window repair found no sink of $clock"
    }
    lassign [window_of $arrivals] low high window q01 q99
    puts [format "clock window %s before: %d sinks, %.1f to %.1f ps, window %.1f ps" \
        $clock [dict size $arrivals] $low $high $window]

    for {set round 1} {$round <= $::window_rounds && $window > $::window_target} {incr round} {
        # The window is centred on the bulk of the sinks
        set centre  [expr {($q01 + $q99) / 2.0}]
        set low_to  [expr {$centre - $::window_target / 2.0}]
        set high_to [expr {$centre + $::window_target / 2.0}]

        # Sinks under each tree cell
        set below [dict create]
        set paths [dict create]
        dict for {name time} $arrivals {
            set path [window_tree_path $name]
            dict set paths $name $path
            foreach inst $path {
                dict lappend below [$inst getName] $name
            }
        }
        set chosen [dict create]
        set refused [dict create setup 0 hold 0]
        set refused_cells [dict create]
        dict for {name time} $arrivals {
            if {$time > $high_to} {
                set direction 1
            } elseif {$time < $low_to} {
                set direction -1
            } else {
                continue
            }
            foreach inst [dict get $paths $name] {
                set inst_name [$inst getName]
                if {[dict exists $chosen $inst_name]} break
                if {[dict exists $tried $inst_name]} continue
                if {$hold_reserve ne "" && [dict exists $hold_tried $inst_name]} continue
                # A cell refused once in this round stays refused: nothing
                # is swapped while the round chooses. Clean run 21's tree
                # session judged the cells above thousands of sinks again
                # for each late sink below them, and spent over 40 minutes
                # in its second round.
                if {[dict exists $refused_cells $inst_name,$direction]} continue
                dict set refused_cells $inst_name,$direction 1
                set master [[$inst getMaster] getName]
                set new_master [window_neighbour_master $master $direction]
                if {$new_master eq ""} continue
                lassign [window_span_of $inst_name $below $arrivals] span_low span_high
                # No sink below may leave the window on the other side
                if {$direction > 0 && $span_low - $::window_step_estimate < $low_to} continue
                if {$direction < 0 && $span_high + $::window_step_estimate > $high_to} continue
                # The registers below keep their reserves; the first one
                # short of them decides
                set setup_need [expr {$::window_step_estimate + $::window_setup_reserve}]
                set short ""
                foreach sink [dict get $below $inst_name] {
                    if {[window_setup_room $sink $direction] < $setup_need} {
                        set short setup
                        break
                    }
                }
                if {$short eq "" && $hold_reserve ne ""} {
                    set hold_need [expr {$::window_step_estimate + $hold_reserve}]
                    foreach sink [dict get $below $inst_name] {
                        if {[window_hold_room $sink $direction] < $hold_need} {
                            set short hold
                            break
                        }
                    }
                }
                if {$short ne ""} {
                    dict incr refused $short
                    continue
                }
                dict unset refused_cells $inst_name,$direction
                dict set chosen $inst_name [list $inst $master $new_master $direction]
                break
            }
        }
        if {[dict size $chosen] == 0} {
            puts [format "clock window %s round %d: no tree cell can move the tails (refused for setup %d, for hold %d)" \
                $clock $round [dict get $refused setup] [dict get $refused hold]]
            # Once the hold guard alone stops the rounds, they go on with
            # the next reserve, and the swap step after the ECO mends the
            # hold misses left
            if {$hold_reserve ne "" && [dict get $refused hold] > 0 && [llength $reserves] > 0} {
                set hold_reserve [lindex $reserves 0]
                set reserves [lrange $reserves 1 end]
                if {$hold_reserve eq "none"} {
                    set hold_reserve ""
                }
                set hold_tried [dict create]
                puts "clock window $clock: the hold guard alone stops the repair, the rounds go on with a hold reserve of [expr {$hold_reserve eq "" ? "none" : "$hold_reserve ps"}]"
                continue
            }
            break
        }
        dict for {inst_name entry} $chosen {
            lassign $entry inst master new_master direction
            window_swap $inst_name $new_master
        }
        eval $::window_refresh
        set new_arrivals [window_clock_arrivals $clock]

        # Swaps that broke the slew target or moved a sink past the window
        # on the other side are undone
        set undone 0
        dict for {inst_name entry} $chosen {
            lassign $entry inst master new_master direction
            set bad 0
            if {$direction < 0 && [window_load_slew $inst] > $::window_slew_target} {
                set bad 1
            }
            foreach sink [dict get $below $inst_name] {
                set time [dict get $new_arrivals $sink]
                if {($direction > 0 && $time < $low_to) || ($direction < 0 && $time > $high_to)} {
                    set bad 1
                    break
                }
            }
            # With the hold guard on, the registers below must keep the
            # reserve as timed after the swap: on run 18's block a split
            # leaf that went one step slower moved its sinks by more than
            # the guard's estimate and left a scan input at -8.7 ps at FF.
            # Such a cell may be taken again once the guard is off.
            set hold_bad 0
            if {!$bad && $hold_reserve ne ""} {
                foreach sink [dict get $below $inst_name] {
                    if {[window_hold_room $sink $direction] < $hold_reserve} {
                        set hold_bad 1
                        break
                    }
                }
            }
            if {$bad || $hold_bad} {
                window_swap $inst_name $master
                dict unset chosen $inst_name
                if {$bad} {
                    dict set tried $inst_name 1
                } else {
                    dict set hold_tried $inst_name 1
                }
                incr undone
            }
        }
        if {$undone > 0} {
            eval $::window_refresh
            set new_arrivals [window_clock_arrivals $clock]
        }
        lassign [window_of $new_arrivals] new_low new_high new_window new_q01 new_q99

        # A round that widens the window is undone whole
        if {$new_window >= $window && [dict size $chosen] > 0} {
            dict for {inst_name entry} $chosen {
                lassign $entry inst master new_master direction
                window_swap $inst_name $master
                dict set tried $inst_name 1
            }
            eval $::window_refresh
            puts [format "clock window %s round %d: %d cells swapped and %d undone gave %.1f ps, round undone" \
                $clock $round [expr {[dict size $chosen] + $undone}] $undone $new_window]
            set arrivals [window_clock_arrivals $clock]
            lassign [window_of $arrivals] low high window q01 q99
            # Run 19's tree session spent six rounds of a minute each, one
            # cell a round, without a gain once the steps were used up
            if {[incr undone_rounds] >= 2} {
                puts "clock window $clock: two rounds in a row undone, the repair stops"
                break
            }
            continue
        }
        set undone_rounds 0
        dict for {inst_name entry} $chosen {
            lassign $entry inst master new_master direction
            lappend swaps [list $clock $round $inst_name $master $new_master]
        }
        set arrivals $new_arrivals
        lassign [list $new_low $new_high $new_window $new_q01 $new_q99] low high window q01 q99
        puts [format "clock window %s round %d: %d cells swapped, %d undone, %.1f to %.1f ps, window %.1f ps" \
            $clock $round [dict size $chosen] $undone $low $high $window]
    }
    return [list $window $swaps]
}

# ----------------------------------------------------------------------------
# Mean arrival
# ----------------------------------------------------------------------------
# The specification puts each balanced tree's mean arrival at 335 to 365 ps
# at the slow corner (its target is the baseband's 350 ps). Every cell at
# one depth from the clock port, where that depth lies above every sink, is
# a cut of the tree: moved one threshold step together, they move every
# sink by about the same amount, so the mean moves and the window stays.
# On run 19's routed block (core mean 368.7 ps on the flow's extraction) the
# root buffer alone moved the mean by -6.4 ps, the first two levels by
# -10.7 ps and the first three by -14.8 ps, the window within 0.1 ps. Paths
# between the tree's own registers share the moved cells; the port budgets
# count from the mean arrival, and the crossings ignore clock latency, so
# what a level's step can change is the paths to and from the other trees
# (shift mode) and the port paths' references. Hence the same guards as
# the window rounds: the window may not grow past the target, and the worst
# setup and hold slack of the session keep their reserves (or what they
# were, if less), else the level is put back.
#
# Levels are taken from the root down, one step each, until the mean lies
# within low to high. Returns {mean swaps}, swaps as for the window rounds.
# Worst slack of the session, setup (max) or hold (min), in ps
proc window_worst_slack {kind} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

proc window_mean_of {arrivals} {
    set values [dict values $arrivals]
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc window_mean_clock {clock low high} {
    array set scene_keys [list -scenes slow]
    set ::window_slew_scenes [sta::parse_scenes_or_all scene_keys]
    set hold_reserve [lindex $::window_hold_reserves 0]

    set arrivals [window_clock_arrivals $clock]
    if {[dict size $arrivals] == 0} {
        error "clock mean repair found no sink of $clock"
    }
    set mean [window_mean_of $arrivals]
    lassign [window_of $arrivals] - - window
    puts [format "clock mean %s before: %.1f ps, window %.1f ps, aim %.1f to %.1f ps" \
        $clock $mean $window $low $high]
    if {$mean >= $low && $mean <= $high} {
        return [list $mean {}]
    }
    set direction [expr {$mean > $high ? 1 : -1}]

    # Cells by depth from the port; a level is a cut where every sink has a
    # cell at that depth
    set levels [dict create]
    set shortest 1000000
    dict for {name time} $arrivals {
        set path [lreverse [window_tree_path $name]]
        set shortest [expr {min($shortest, [llength $path])}]
        set depth 0
        foreach inst $path {
            dict set levels $depth [$inst getName] $inst
            incr depth
        }
    }

    set swaps {}
    for {set depth 0} {$depth < $shortest} {incr depth} {
        set cells [dict get $levels $depth]
        set moves {}
        dict for {inst_name inst} $cells {
            set master [[$inst getMaster] getName]
            set new_master [window_neighbour_master $master $direction]
            if {$new_master eq ""} {
                set moves {}
                break
            }
            lappend moves [list $inst_name $inst $master $new_master]
        }
        if {[llength $moves] == 0} {
            puts "clock mean $clock level $depth: a cell of the level has no variant that way, level left"
            continue
        }
        set setup_before [window_worst_slack max]
        set hold_before  [window_worst_slack min]
        foreach move $moves {
            lassign $move inst_name inst master new_master
            window_swap $inst_name $new_master
        }
        eval $::window_refresh
        set new_arrivals [window_clock_arrivals $clock]
        set new_mean [window_mean_of $new_arrivals]
        lassign [window_of $new_arrivals] - - new_window
        set setup_after [window_worst_slack max]
        set hold_after  [window_worst_slack min]

        set reasons {}
        if {$new_window > max($window, $::window_target)} {
            lappend reasons [format "window %.1f ps" $new_window]
        }
        if {$setup_after < min($setup_before, $::window_setup_reserve)} {
            lappend reasons [format "setup %.1f ps from %.1f" $setup_after $setup_before]
        }
        if {$hold_reserve ne "none" && $hold_after < min($hold_before, $hold_reserve)} {
            lappend reasons [format "hold %.1f ps from %.1f" $hold_after $hold_before]
        }
        if {$direction < 0} {
            foreach move $moves {
                set inst [lindex $move 1]
                if {[window_load_slew $inst] > $::window_slew_target} {
                    lappend reasons "slew under [lindex $move 0]"
                    break
                }
            }
        }
        if {($direction > 0 && $new_mean < $low) || ($direction < 0 && $new_mean > $high)} {
            lappend reasons [format "mean %.1f ps past the aim" $new_mean]
        }
        if {[llength $reasons] > 0} {
            foreach move $moves {
                lassign $move inst_name inst master new_master
                window_swap $inst_name $master
            }
            eval $::window_refresh
            puts [format "clock mean %s level %d: %d cells, %.1f ps, put back (%s)" \
                $clock $depth [llength $moves] $new_mean [join $reasons {, }]]
            continue
        }
        foreach move $moves {
            lassign $move inst_name inst master new_master
            lappend swaps [list $clock mean $inst_name $master $new_master]
        }
        puts [format "clock mean %s level %d: %d cells one step %s, mean %.1f ps, window %.1f ps, setup %.1f, hold %.1f ps" \
            $clock $depth [llength $moves] [expr {$direction > 0 ? "faster" : "slower"}] \
            $new_mean $new_window $setup_after $hold_after]
        set mean $new_mean
        set window $new_window
        if {$mean >= $low && $mean <= $high} break
    }
    return [list $mean $swaps]
}
