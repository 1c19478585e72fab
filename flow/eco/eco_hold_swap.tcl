# ============================================================================
# eco_hold_swap.tcl - last hold misses mended in place, one mode
# ============================================================================

# After detailed routing no cell is added and no wire changes, so a hold
# miss that sign-off still finds is mended by giving cells of its path a
# master with the same footprint (a higher threshold variant, or a weaker
# drive of the same layout): the launching cell first (a register, or the
# buffer behind an input port), then the other cells of the path in order,
# until the path has the margin. The slack after each swap is sign-off's
# slack plus the change that the flow's timer sees at that endpoint and
# corner on the flow's own extraction, since only a master changed. A swap
# is kept only where the functional paths through the cell keep the setup
# reserve. The step fails, and make stops, if any endpoint of its mode is
# still under zero.
#
# ECO_SWAP_MODE names the mode whose misses are mended, and its constraints
# are read. ECO_SWAP_BASE names the database that sign-off's slacks were
# taken on, where it is not the input. In func the setup reserve is judged on the flow's timer. In
# shift it is judged against sign-off's functional setup slack of every
# endpoint that the cell reaches, less what the swaps of this session have
# taken from it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_ROOT)/flow/hold_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SWAP_INPUT).odb

set mode $::env(ECO_SWAP_MODE)
if {$mode eq "func"} {
    set constraints $::env(ASHTABULA_SDC)
} elseif {$mode eq "shift"} {
    set constraints $::env(ASHTABULA_SHIFT_SDC)
} else {
    error "hold swap ECO: ECO_SWAP_MODE is '$mode', not func or shift"
}
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $constraints
set_propagated_clock [all_clocks]

set spef $::env(ECO_SWAP_SPEF)
if {![file exists $spef]} {
    error "hold swap ECO found no parasitics at $spef"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

set block   [ord::get_db_block]
set db      [ord::get_db]
set margin  [expr {double($::env(ECO_SWAP_MARGIN))}]
set setup_reserve [expr {double($::env(ECO_SWAP_SETUP_RESERVE))}]
set swaps_per_endpoint 12

# Sign-off's corners by the flow's names
set corner_names [dict create SS slow TT typical FF fast]

# ----------------------------------------------------------------------------
# Sign-off slacks
# ----------------------------------------------------------------------------
set files [glob -nocomplain $::env(ECO_SLACK_DIR)/timing/*/*/sta.tsv]
if {[llength $files] != 6} {
    error "hold swap ECO found [llength $files] slack tables under $::env(ECO_SLACK_DIR)/timing, not the 6 of two modes at three corners"
}
set misses [dict create]
set setup  [dict create]
foreach file $files {
    set corner     [file tail [file dirname $file]]
    set file_mode  [file tail [file dirname [file dirname $file]]]
    if {![dict exists $corner_names $corner]} {
        error "hold swap ECO found the corner $corner in $file, not SS, TT or FF"
    }
    set channel [open $file]
    set rows 0
    while {[gets $channel line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "slack"} continue
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
            error "hold swap ECO cannot read this slack row of $file: $line"
        }
        lassign $fields - delay_type check - slack endpoint start
        set slack [expr {$slack * 1000.0}]
        incr rows
        if {$file_mode eq $mode && $delay_type eq "min" && $check eq "hold" && $slack < $margin} {
            set flow_corner [dict get $corner_names $corner]
            if {![dict exists $misses $endpoint $flow_corner] ||
                $slack < [lindex [dict get $misses $endpoint $flow_corner] 0]} {
                dict set misses $endpoint $flow_corner [list $slack $start]
            }
        }
        if {$file_mode eq "func" && $delay_type eq "max" && $check eq "setup"} {
            if {![dict exists $setup $endpoint] || $slack < [dict get $setup $endpoint]} {
                dict set setup $endpoint $slack
            }
        }
    }
    close $channel
    if {$rows == 0} {
        error "hold swap ECO found no slack rows in $file"
    }
}
if {[dict size $setup] == 0} {
    error "hold swap ECO found no functional setup slack in $::env(ECO_SLACK_DIR)"
}
puts "hold swap ECO $mode: [dict size $misses] endpoints under $margin ps in sign-off's slacks"

# ----------------------------------------------------------------------------
# The flow's timer
# ----------------------------------------------------------------------------
# Hold slack of an endpoint at one corner, in ps
proc flow_hold {endpoint corner} {
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] != 1} {
        set pin [get_ports -quiet $endpoint]
    }
    if {[llength $pin] != 1} {
        error "hold swap ECO found no pin or port $endpoint"
    }
    set ends [find_timing_paths -path_delay min -scenes $corner -to $pin -group_path_count 1]
    if {[llength $ends] == 0} {
        error "hold swap ECO: the flow's timer finds no hold path to $endpoint at $corner"
    }
    return [get_property [lindex $ends 0] slack]
}

# Sign-off's slack with the change since the start of this session
proc predicted {endpoint} {
    global misses base
    set worst ""
    dict for {corner entry} [dict get $misses $endpoint] {
        set slack [expr {[lindex $entry 0] + [flow_hold $endpoint $corner] - [dict get $base $endpoint $corner]}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $corner]
        }
    }
    return $worst
}

# Sign-off's slacks were taken on ECO_SWAP_BASE, the database before any
# swap step (the func step's input already holds the shift step's swaps).
# The flow's timer measures the change from that database: cells whose
# master differs from it go back to their base master while the base
# slacks are read, and then take the input's master again. In run 24 the
# func step measured from its own input instead and saw none of the shift
# step's gains on the same endpoints, whose launching flops had no slower
# master left, so it stopped with five misses that the shift swaps had
# mended.
set replay {}
if {[info exists ::env(ECO_SWAP_BASE)] && $::env(ECO_SWAP_BASE) ne $::env(ECO_SWAP_INPUT)} {
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $::env(RESULTS_DIR)/$::env(ECO_SWAP_BASE).odb
    set base_block [[$base_db getChip] getBlock]
    foreach inst [$block getInsts] {
        set name  [$inst getName]
        set other [$base_block findInst $name]
        if {$other eq "NULL"} {
            error "hold swap ECO: $name is not in $::env(ECO_SWAP_BASE), so only masters may differ"
        }
        set was [[$other getMaster] getName]
        set now [[$inst getMaster] getName]
        if {$was ne $now} {
            lappend replay [list $name $was $now]
        }
    }
    if {[llength [$base_block getInsts]] != [llength [$block getInsts]]} {
        error "hold swap ECO: $::env(ECO_SWAP_BASE) and $::env(ECO_SWAP_INPUT) differ in their cells"
    }
    odb::dbDatabase_destroy $base_db
    foreach entry $replay {
        replace_cell [lindex $entry 0] [lindex $entry 1]
    }
    puts "hold swap ECO $mode: [llength $replay] cells differ from $::env(ECO_SWAP_BASE), base slacks read with its masters"
}

set base [dict create]
dict for {endpoint corners} $misses {
    dict for {corner entry} $corners {
        dict set base $endpoint $corner [flow_hold $endpoint $corner]
    }
}
foreach entry $replay {
    replace_cell [lindex $entry 0] [lindex $entry 2]
}

# ----------------------------------------------------------------------------
# Masters of the same footprint
# ----------------------------------------------------------------------------
proc footprint {master} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shape [list [$mterm getName] [lsort $boxes]]
    }
    return $shape
}

proc usable {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

# Other masters of the same function and layout, by ASAP7's naming
set variants [dict create]
proc variants_of {master_name} {
    global variants db
    if {[dict exists $variants $master_name]} {
        return [dict get $variants $master_name]
    }
    set found {}
    if {[regexp {^(.+)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master_name -> stem]} {
        set master [$db findMaster $master_name]
        set shape  [footprint $master]
        foreach lib [$db getLibs] {
            foreach other [$lib getMasters] {
                set name [$other getName]
                if {$name eq $master_name || ![usable $name]} continue
                if {![regexp {^(.+)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $name -> other_stem] || $other_stem ne $stem} continue
                if {[footprint $other] eq $shape} {
                    lappend found $name
                }
            }
        }
    }
    dict set variants $master_name $found
    return $found
}

# ----------------------------------------------------------------------------
# Setup reserve
# ----------------------------------------------------------------------------
proc output_pins {inst} {
    return [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}

# Worst setup slack through a cell's outputs on the flow's timer, in ps
proc through_setup {inst} {
    set room 1e9
    foreach pin [output_pins $inst] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set room [expr {min($room, $slack)}]
        }
    }
    return $room
}

# Endpoints that a cell reaches
set reach [dict create]
proc reached {inst} {
    global reach
    set name [$inst getName]
    if {![dict exists $reach $name]} {
        set found {}
        foreach endpoint [get_fanout -from [output_pins $inst] -flat -endpoints_only] {
            lappend found [get_full_name $endpoint]
        }
        dict set reach $name $found
    }
    return [dict get $reach $name]
}

# Setup taken from each functional endpoint by this session's swaps (shift)
set taken [dict create]

# Room left for a swap that made the cell's paths later by added ps
proc setup_room {inst added} {
    global mode setup taken
    if {$mode eq "func"} {
        return [through_setup $inst]
    }
    set room 1e9
    foreach endpoint [reached $inst] {
        if {![dict exists $setup $endpoint]} continue
        set spent [expr {[dict exists $taken $endpoint] ? [dict get $taken $endpoint] : 0.0}]
        set room [expr {min($room, [dict get $setup $endpoint] - $spent - $added)}]
    }
    return $room
}

# ----------------------------------------------------------------------------
# Cells of a path
# ----------------------------------------------------------------------------
# The launching cell first, then the path's other cells, without the
# capturing register
proc path_cells {endpoint corner} {
    global block
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] != 1} {
        set pin [get_ports $endpoint]
    }
    set ends [find_timing_paths -path_delay min -scenes $corner -to $pin -group_path_count 1]
    set cells {}
    set capture ""
    if {[string first / $endpoint] >= 0} {
        set capture [[sta::sta_to_db_pin $pin] getInst]
    }
    foreach point [get_property [lindex $ends 0] points] {
        set point_pin [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $point_pin]]] == 1 &&
            [string first / [get_full_name $point_pin]] < 0} continue
        set inst [[sta::sta_to_db_pin $point_pin] getInst]
        if {$inst eq $capture || [[$inst getMaster] isBlock]} continue

        # Spare cells keep their masters for a later fix, and odb refuses a
        # swap on a dont-touch instance
        if {[$inst isDoNotTouch]} continue
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
set swapped [dict create]
set left    {}
set ordered [lsort -real -index 1 [lmap endpoint [dict keys $misses] {
    list $endpoint [lindex [predicted $endpoint] 0]
}]]
foreach item $ordered {
    set endpoint [lindex $item 0]
    lassign [predicted $endpoint] slack corner
    set start_slack $slack
    set tried [dict create]
    set count 0
    while {$slack < $margin && $count < $swaps_per_endpoint} {
        set best ""
        foreach inst [path_cells $endpoint $corner] {
            set name [$inst getName]
            if {[dict exists $tried $name]} continue
            set master [[$inst getMaster] getName]
            set before_setup [through_setup $inst]
            foreach candidate [variants_of $master] {
                replace_cell $name $candidate
                lassign [predicted $endpoint] trial trial_corner
                set added [expr {max(0.0, $before_setup - [through_setup $inst])}]
                set room  [setup_room $inst $added]
                replace_cell $name $master
                if {$trial <= $slack + 0.05 || $room < $setup_reserve} continue
                if {$best eq "" || $trial > [lindex $best 2]} {
                    set best [list $inst $candidate $trial $added]
                }
            }
            dict set tried $name 1
            # The first cell of the path that helps is taken, so that the
            # launching cell goes first
            if {$best ne ""} break
        }
        if {$best eq ""} break
        lassign $best inst candidate trial added
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        replace_cell $name $candidate
        if {$mode eq "shift"} {
            foreach reached_endpoint [reached $inst] {
                dict set taken $reached_endpoint [expr {([dict exists $taken $reached_endpoint] ?
                    [dict get $taken $reached_endpoint] : 0.0) + $added}]
            }
        }
        if {![dict exists $swapped $name]} {
            dict set swapped $name [list $master $candidate $endpoint]
        } else {
            dict set swapped $name [lreplace [dict get $swapped $name] 1 1 $candidate]
        }
        dict unset tried $name
        lassign [predicted $endpoint] slack corner
        incr count
    }
    puts [format "hold swap ECO %s: %s %.1f -> %.1f ps (%s), %d swaps" \
        $mode $endpoint $start_slack $slack $corner $count]
    if {$slack < $margin} {
        lappend left [list $endpoint $slack $corner]
    }
}

dict for {name entry} $swapped {
    puts "hold swap ECO $mode: $name [lindex $entry 0] -> [lindex $entry 1] for [lindex $entry 2]"
}
puts "hold swap ECO $mode: [dict size $swapped] cells swapped, [llength $left] endpoints left under $margin ps"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
    puts "hold swap ECO func: worst setup slack on the flow's extraction"
    report_worst_slack -max -digits 1
}
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_SWAP_OUTPUT).odb

set missed {}
foreach entry $left {
    if {[lindex $entry 1] < 0} {
        lappend missed $entry
    }
}
if {[llength $missed] > 0} {
    foreach entry $missed {
        puts [format "hold swap ECO %s: still missed %s %.1f ps (%s)" $mode {*}$entry]
    }
    error "hold swap ECO $mode: [llength $missed] endpoints still miss hold after the swaps"
}
