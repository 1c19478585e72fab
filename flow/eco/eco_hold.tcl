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
            if {![dict exists $hold $endpoint] || $slack < [lindex [dict get $hold $endpoint] 0]} {
                dict set hold $endpoint [list $slack $start $mode $corner]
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
# Buffers needed at an endpoint, or fewer where its setup slack is short
proc buffers_needed {slack corner setup_slack} {
    upvar margin margin buffer_delay buffer_delay buffer_delay_max buffer_delay_max setup_reserve setup_reserve
    set count [expr {int(ceil(($margin - $slack) / [dict get $buffer_delay $corner]))}]
    set room  [expr {int(floor(($setup_slack - $setup_reserve) / $buffer_delay_max))}]
    return [list $count [expr {min($count, max($room, 0))}]]
}

set port_needs [dict create]
set pin_needs  [dict create]
set short 0
dict for {endpoint entry} $hold {
    lassign $entry slack start mode corner
    if {$slack >= $margin} continue
    set setup_slack [expr {[dict exists $setup $endpoint] ? [dict get $setup $endpoint] : 1.0}]
    lassign [buffers_needed $slack $corner $setup_slack] wanted count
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

# Every edit from here on is tracked by the incremental global router
remove_fillers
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
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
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
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
# The neighbours of each new cell lose their wires too. On run 11 the ECO's
# detailed routing stopped with DRT-1231 at the SE pin of a flop beside a new
# buffer, on a net that the ECO had not touched.
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set bin   [expr {5 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
set neighbours 0
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin} {incr j} {
            if {![dict exists $bins "$i,$j"]} continue
            foreach other [dict get $bins "$i,$j"] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 ||
                    [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                        lappend touched [$net getName]
                        incr neighbours
                    }
                }
            }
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
puts "ECO: [llength $touched] nets routed again"

if {$inserted > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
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
