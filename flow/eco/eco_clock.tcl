# ============================================================================
# eco_clock.tcl - clock window ECO on the routed block by threshold swaps
# ============================================================================

# The specification allows each core and lane tree 80 ps between its
# earliest and latest sink at the slow corner. On run 11 the core tree
# spread over 98.5 ps on extracted parasitics: its latest sinks (389 to
# 409 ps) all sat behind the buffers that split long leaves after the tree
# stage, which add one stage to the leaves they split and none to the rest
# of their tree, and its earliest (310 to 329 ps) on the clock-gated
# branches of the correlator's hold and divider registers. Both tails are
# thin: 1% of the sinks on each side.
#
# The ECO moves the tails without touching a wire. A cell's low, regular
# and super-low threshold variants share one layout of pins, so the tree's
# buffers and clock gates are swapped between them: a tree cell that feeds
# only late sinks goes one step faster, one that feeds only early sinks one
# step slower. Each swap moves every sink below the cell by about the same
# amount, so a cell is taken only where none of its sinks would leave the
# window on the other side, and only where the registers whose timing the
# move spends keep the setup reserve. The routed wires stay as they are,
# and the parasitics of the final report hold for the new cells.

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

set block  [ord::get_db_block]
set db     [ord::get_db]
set window_target [expr {double($::env(ECO_CLOCK_WINDOW))}]
set setup_reserve [expr {double($::env(ECO_CLOCK_SETUP_RESERVE))}]
set step_estimate 8.0
set rounds        $::env(ECO_CLOCK_ROUNDS)

# Threshold variants from slowest to fastest
set flavours {R L SL}

proc flavour_of {master} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
        return [list $stem $flavour]
    }
    return {}
}

# The variant one step faster (+1) or slower (-1), or "" at the end
proc neighbour_master {master direction} {
    global flavours db
    set parts [flavour_of $master]
    if {[llength $parts] == 0} {
        return ""
    }
    lassign $parts stem flavour
    set index [expr {[lsearch $flavours $flavour] + $direction}]
    if {$index < 0 || $index >= [llength $flavours]} {
        return ""
    }
    set name $stem[lindex $flavours $index]
    if {[$db findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Clock arrival at a register clock pin at the slow corner, midpoint of early
# and late, in ps; "" where the clock does not reach it
proc arrival_of {pin clock} {
    utl::redirectStringBegin
    report_arrival -scene slow -digits 3 $pin
    set output [utl::redirectStringEnd]
    foreach line [split $output "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge rise_early rise_late]} {
            error "clock ECO cannot read this report_arrival line: $line"
        }
        if {$name eq $clock && $edge eq "^" && $rise_early ne "---"} {
            return [expr {($rise_early + $rise_late) / 2.0 * 1.0}]
        }
    }
    return ""
}

# The sinks of a clock with their arrival, {pin_name arrival}
proc clock_arrivals {clock} {
    set result [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock"] {
        set time [arrival_of $pin $clock]
        if {$time ne ""} {
            dict set result [get_full_name $pin] $time
        }
    }
    return $result
}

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
proc tree_path {pin_name} {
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

# Slack properties come in the timer's units: ps for ASAP7's Liberty, which
# the first register's slack is checked against
set ::slack_scale 1.0

# Worst setup slack at a register's data inputs (what an earlier clock
# spends) and at its outputs (what a later clock spends), in ps
proc setup_room {pin_name direction} {
    set cell [get_cells -of_objects [get_pins $pin_name]]
    if {$direction > 0} {
        set pins [get_pins -of_objects $cell -filter "direction == input"]
    } else {
        set pins [get_pins -of_objects $cell -filter "direction == output"]
    }
    set room 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || ![string is double -strict $slack]} continue
        set room [expr {min($room, $slack * $::slack_scale)}]
    }
    return $room
}

# Earliest and latest sink under a tree cell
proc span_of {inst_name below arrivals} {
    set times {}
    foreach name [dict get $below $inst_name] {
        lappend times [dict get $arrivals $name]
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set swaps {}
set failures 0
foreach clock [split $::env(ECO_CLOCK_NAMES)] {
    set arrivals [clock_arrivals $clock]
    if {[dict size $arrivals] == 0} {
        error "clock ECO found no sink of $clock"
    }
    lassign [window_of $arrivals] low high window q01 q99
    puts [format "clock ECO %s before: %d sinks, %.1f to %.1f ps, window %.1f ps" \
        $clock [dict size $arrivals] $low $high $window]

    for {set round 1} {$round <= $rounds && $window > $window_target} {incr round} {
        # The window is centred on the bulk of the sinks
        set centre  [expr {($q01 + $q99) / 2.0}]
        set low_to  [expr {$centre - $window_target / 2.0}]
        set high_to [expr {$centre + $window_target / 2.0}]

        # Sinks under each tree cell
        set below [dict create]
        set paths [dict create]
        dict for {name time} $arrivals {
            set path [tree_path $name]
            dict set paths $name $path
            foreach inst $path {
                dict lappend below [$inst getName] $name
            }
        }
        set chosen [dict create]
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
                set master [[$inst getMaster] getName]
                set new_master [neighbour_master $master $direction]
                if {$new_master eq ""} continue
                lassign [span_of $inst_name $below $arrivals] span_low span_high
                # No sink below may leave the window on the other side
                if {$direction > 0 && $span_low - $step_estimate < $low_to} continue
                if {$direction < 0 && $span_high + $step_estimate > $high_to} continue
                # The registers below keep their setup reserve
                set room 1e9
                foreach sink [dict get $below $inst_name] {
                    set room [expr {min($room, [setup_room $sink $direction])}]
                }
                if {$room < $step_estimate + $setup_reserve} continue
                dict set chosen $inst_name [list $inst $master $new_master $direction]
                break
            }
        }
        if {[dict size $chosen] == 0} {
            puts "clock ECO $clock round $round: no tree cell can move the tails"
            break
        }
        dict for {inst_name entry} $chosen {
            lassign $entry inst master new_master direction
            replace_cell $inst_name $new_master
            lappend swaps [list $clock $round $inst_name $master $new_master]
        }
        set arrivals [clock_arrivals $clock]
        lassign [window_of $arrivals] low high window q01 q99
        puts [format "clock ECO %s round %d: %d cells swapped, %.1f to %.1f ps, window %.1f ps" \
            $clock $round [dict size $chosen] $low $high $window]
    }
    if {$window > $window_target} {
        puts [format "clock ECO %s: window %.1f ps over the ECO's target of %.1f ps" $clock $window $window_target]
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
    error "clock ECO left $failures clock windows over its target"
}
