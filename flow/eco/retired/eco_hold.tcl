# ----------------------------------------------------------------------------
# Retired: release 1.0's hold ECO step. The flow has not called it since
# d6c7ba5, and no make target or CI step reads this copy. It runs in the
# final stage of flow/flow.mk at commit 6279021 (release 1.0, run 13), where
# it was flow/eco/eco_hold.tcl; the text below is that commit's file.
# ----------------------------------------------------------------------------
# ============================================================================
# eco_hold.tcl - hold ECO on the routed block from sign-off's slacks
# ============================================================================

# The ECO works from the hold slack of every endpoint in every mode and
# corner that `signoff run --only slack` wrote for the routed block (its
# sta.tsv files, under ECO_SLACK_DIR). The flow's own timer disagrees with
# sign-off on this block: on run 10's database it found 530 hold misses at
# the fast corner where sign-off found 7, because sign-off times each corner
# in a session of its own. Each endpoint under the margin gets a chain of
# delay buffers right in front of it, sized by the corner where it misses,
# unless that would eat its setup slack. Inputs whose misses all start at
# one port take the chain on the port's net instead. The new cells are
# placed with every other cell locked, and only their nets and the nets
# that lost a pin are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block  [ord::get_db_block]
set margin [expr {$::env(ECO_HOLD_SLACK_MARGIN) / 1000.0}]
set cell   $::env(ECO_DELAY_CELL)

# Least delay of one delay buffer at each corner, and the most at the slow
# corner, in ns
set buffer_delay [dict create SS 0.020 TT 0.013 FF 0.009]
set buffer_delay_max 0.030
set setup_reserve 0.020

# ----------------------------------------------------------------------------
# Sign-off slacks
# ----------------------------------------------------------------------------
set files [glob -nocomplain $::env(ECO_SLACK_DIR)/timing/*/*/sta.tsv]
if {[llength $files] != 6} {
    error "ECO found [llength $files] slack tables under $::env(ECO_SLACK_DIR)/timing, not the 6 of two modes at three corners"
}
set hold  [dict create]
set setup [dict create]
foreach file $files {
    set corner [file tail [file dirname $file]]
    set mode   [file tail [file dirname [file dirname $file]]]
    set channel [open $file]
    set rows 0
    while {[gets $channel line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "slack"} continue
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
            error "ECO cannot read this slack row of $file: $line"
        }
        lassign $fields - delay_type check - slack endpoint start
        incr rows
        if {$delay_type eq "min" && $check eq "hold"} {
            # The worst slack of each endpoint at each corner, over both modes
            if {![dict exists $hold $endpoint $corner] ||
                $slack < [lindex [dict get $hold $endpoint $corner] 0]} {
                dict set hold $endpoint $corner [list $slack $start $mode]
            }
        } elseif {$delay_type eq "max" && $check eq "setup"} {
            if {![dict exists $setup $endpoint] || $slack < [dict get $setup $endpoint]} {
                dict set setup $endpoint $slack
            }
        }
    }
    close $channel
    if {$rows == 0} {
        error "ECO found no slack rows in $file"
    }
}
puts "ECO read [dict size $hold] hold endpoints from [llength $files] slack tables"

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------
# Buffers needed at an endpoint: enough at every corner where it misses,
# or fewer where its setup slack is short
proc buffers_needed {corners setup_slack} {
    upvar margin margin buffer_delay buffer_delay buffer_delay_max buffer_delay_max setup_reserve setup_reserve
    set count 0
    dict for {corner entry} $corners {
        set slack [lindex $entry 0]
        if {$slack >= $margin} continue
        set count [expr {max($count, int(ceil(($margin - $slack) / [dict get $buffer_delay $corner])))}]
    }
    set room  [expr {int(floor(($setup_slack - $setup_reserve) / $buffer_delay_max))}]
    return [list $count [expr {min($count, max($room, 0))}]]
}

set port_needs [dict create]
set pin_needs  [dict create]
set short 0
dict for {endpoint corners} $hold {
    # The worst corner names the start and the mode in the log
    set worst ""
    dict for {corner entry} $corners {
        if {$worst eq "" || [lindex $entry 0] < [lindex $worst 0]} {
            set worst [list {*}$entry $corner]
        }
    }
    lassign $worst slack start mode corner
    if {$slack >= $margin} continue
    set setup_slack [expr {[dict exists $setup $endpoint] ? [dict get $setup $endpoint] : 1.0}]
    lassign [buffers_needed $corners $setup_slack] wanted count
    if {$count < $wanted} {
        puts "ECO: $endpoint ($mode $corner, hold [format %.1f [expr {$slack * 1000}]] ps) takes $count of $wanted buffers, setup slack [format %.1f [expr {$setup_slack * 1000}]] ps"
        incr short
    }
    if {$count == 0} continue
    if {[string first / $start] < 0} {
        set previous [expr {[dict exists $port_needs $start] ? [dict get $port_needs $start] : 0}]
        dict set port_needs $start [expr {max($previous, $count)}]
    } else {
        dict set pin_needs $endpoint $count
    }
}
puts "ECO: [dict size $pin_needs] endpoints and [dict size $port_needs] input ports to repair, $short held back by setup"

# Every edit from here on is tracked by the incremental global router, on
# the flow's routing layers
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
}

proc location_of {iterm} {
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign [[$iterm getInst] getLocation] x y
    return [list [expr {$x / $micron}] [expr {$y / $micron}]]
}

set inserted 0
set touched {}
dict for {port count} $port_needs {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
        error "ECO found no net on port $port"
    }
    # Past the port buffer
    set anchor [lindex [$net getITerms] 0]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set anchor $iterm
            set net [[[$iterm getInst] findITerm Y] getNet]
            break
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        set name eco_hold_$inserted
        lappend touched [$net getName]
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
            -location [location_of $anchor] -buffer_name $name -net_name ${name}_net
        incr inserted
    }
}
dict for {endpoint count} $pin_needs {
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] != 1} {
        error "ECO found no pin $endpoint"
    }
    set iterm [sta::sta_to_db_pin $pin]
    for {set index 0} {$index < $count} {incr index} {
        set name eco_hold_$inserted
        lappend touched [[$iterm getNet] getName]
        insert_buffer -buffer_cell $cell -load_pins $pin \
            -location [location_of $iterm] -buffer_name $name -net_name ${name}_net
        incr inserted
    }
}
puts "ECO: $inserted delay buffers"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# The new cells keep one free site on each side. On run 11 the ECO's
# detailed routing stopped twice with DRT-1231 (a pin without access point)
# at a flop pin beside a new buffer: a cell that abuts a routed neighbour
# can take the access points of that neighbour's pins.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $new_cells] > 0} {
    set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Nets that lost or gained a pin lose their wires and are routed again
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
set touched [lsort -unique $touched]
foreach net_name $touched {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# With ECO_ROUTE_SCOPE=all every signal and clock wire goes and the guides
# stay, so that detailed routing starts as in the route stage. On run 11's
# block the touched nets alone were routed again in three attempts, and each
# stopped with DRT-1231 at a pin far from any new cell (repetition/r_x1[6]/SE
# twice, correlator/energy_ring[204]/SI): on a routed block the router finds
# no access point where other nets' wires already cover them.
if {$::env(ECO_ROUTE_SCOPE) eq "all"} {
    set touched {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        lappend touched [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
} elseif {$::env(ECO_ROUTE_SCOPE) ne "touched"} {
    error "ECO_ROUTE_SCOPE is '$::env(ECO_ROUTE_SCOPE)', not all or touched"
}
puts "ECO: [llength $touched] nets routed again"

# Should the router still stop with DRT-1231 on a pin, the net on that pin
# loses its wires too, and the router runs again; the router writes nothing to the database before it
# ends, so each attempt starts from the same wires.
set attempts $::env(ECO_ROUTE_ATTEMPTS)
if {$inserted > 0} {
    for {set attempt 1} {1} {incr attempt} {
        # The Tcl error carries only the message's code: the router's output
        # goes to the log and to a string, which names the pin
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {![regexp {DRT-1231} $message]} {
            error "ECO route stopped: $message"
        }
        if {$attempt >= $attempts} {
            error "ECO route stopped with DRT-1231 in each of $attempts attempts"
        }
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
            error "ECO route stopped with DRT-1231 and no pin name could be read from its output"
        }
        # The router prints the database name, brackets escaped as stored
        # Instance names hold slashes of their own: the pin is after the last
        set split [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL" || [$inst findITerm [string range $pin_name [expr {$split + 1}] end]] eq "NULL"} {
            error "ECO route: DRT-1231 names $pin_name, which the database does not hold"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "ECO route: DRT-1231 names $pin_name, which has no net"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set freed [$net getName]
        puts "ECO: attempt $attempt stopped with DRT-1231 at $pin_name; its net $freed loses its wires"
    }
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
        error "ECO route left $violations routing violations"
    }
}
if {![design_is_routed]} {
    error "ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
