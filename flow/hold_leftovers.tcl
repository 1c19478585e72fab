# ============================================================================
# hold_leftovers.tcl - a delay buffer at each endpoint that hold repair left
# ============================================================================
#
# repair_timing -hold can stop with endpoints under zero (RSZ-0064). On run
# 17b's global route one scan input of a combiner register stayed at
# -11.6 ps through 2,250 further passes with 822 ps of setup slack at the
# same pin. Each endpoint still under a threshold after the repair (half the
# repair's margin, so that a few ps of drift to the extracted wires leave it
# above zero) gets a buffer in front of its pin, placed beside it, and the
# wires are estimated again, up to a given number of rounds. Endpoints with
# less than a buffer's worth of setup slack, and output ports, are left and
# listed. The session's constraints, corners and input references are those
# of its repair.
#
# Sourced by the sessions that repair hold; defines mend_hold_leftovers.

# Setup slack (ps) that an endpoint must keep for a buffer in front of it
set ::hold_leftover_setup_reserve 60.0

proc hold_leftover_wires {wires} {
    if {$wires eq "global_route"} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# wires: global_route or placement; cell: the buffer master; rounds: the most
# buffers an endpoint takes; threshold: the hold slack (ps) an endpoint is
# raised to. Returns the number of buffers inserted.
proc mend_hold_leftovers {wires cell rounds threshold} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set inserted 0
    set left {}
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    for {set round 1} {$round <= $rounds} {incr round} {
        hold_leftover_wires $wires
        set ends [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $threshold -sort_by_slack]
        if {[llength $ends] == 0} break

        # The paths are read before anything else, since a timing update
        # (a pin's setup slack too) frees them
        set read {}
        foreach end $ends {
            lappend read [list [get_property $end endpoint] [get_property $end slack]]
        }
        set found {}
        foreach item $read {
            lassign $item pin slack
            lappend found [list $pin [get_full_name $pin] $slack \
                               [get_property $pin is_port] [get_property $pin slack_max]]
        }

        # The legalizer that places each new buffer needs its grid, which a
        # detailed placement builds (insert_buffer stops on signal 8
        # without). The resizer's commands want any incremental global
        # route closed and the wires estimated (EST-0104 otherwise); they
        # route their own nets.
        if {$wires eq "global_route"} {
            global_route -start_incremental
        }
        detailed_placement
        if {$wires eq "global_route"} {
            global_route -end_incremental
        }
        hold_leftover_wires $wires

        set left {}
        set count 0
        foreach item $found {
            lassign $item pin name slack is_port setup
            if {$is_port} {
                lappend left [format "%s %.1f ps (output port)" $name $slack]
                continue
            }
            if {$setup ne "" && $setup < $::hold_leftover_setup_reserve} {
                lappend left [format "%s %.1f ps (setup slack %.1f ps)" $name $slack $setup]
                continue
            }
            set inst [[sta::sta_to_db_pin $pin] getInst]
            lassign [$inst getLocation] x y
            set label hold_leftover_${round}_$count
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
                -buffer_name $label -net_name $label
            puts [format "Hold leftover round %d: %s %.1f ps, setup %.1f ps, %s %s" \
                $round $name $slack $setup $cell $label]
            incr count
        }

        # The legalization's moves are routed in an incremental global route
        if {$wires eq "global_route"} {
            global_route -start_incremental
        }
        detailed_placement
        if {$wires eq "global_route"} {
            global_route -end_incremental
        }
        incr inserted $count
        if {$count == 0} break
    }
    hold_leftover_wires $wires
    set ends [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $threshold -sort_by_slack]
    foreach end $ends {
        puts [format "Hold leftover under %.1f ps: %s %.1f ps" $threshold \
            [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    foreach item $left {
        puts "Hold leftover not mended: $item"
    }
    puts [format "Hold leftovers: %d buffers, %d endpoints under %.1f ps" $inserted [llength $ends] $threshold]
    return $inserted
}
