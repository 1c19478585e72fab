# ============================================================================
# eco_setup_swap.tcl - last setup misses mended in place, func mode
# ============================================================================

# After detailed routing no cell is added and no wire changes, so a setup
# miss that sign-off still finds is mended by giving cells of its path a
# faster master with the same footprint (a lower threshold variant, or a
# stronger drive of the same layout). The slack after each swap is
# sign-off's slack plus the change that the flow's timer sees at that
# endpoint at SS on the flow's own extraction, since only a master changed.
# A swap is kept only where the hold slack through the cell, on the flow's
# timer at every corner loaded, stays at ECO_SETUP_HOLD_RESERVE ps or its
# value before the swap, whichever is lower. The step fails, and make
# stops, if a functional setup miss is left, or if sign-off's slacks show a
# setup miss in the shift mode, which this step does not mend.
#
# Environment: ECO_SETUP_INPUT and ECO_SETUP_OUTPUT (database stems in the
# results folder), ECO_SLACK_DIR (sign-off's slack run on the input),
# ECO_SETUP_SPEF (the final report's parasitics), ECO_SETUP_MARGIN and
# ECO_SETUP_HOLD_RESERVE (ps).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_ROOT)/flow/hold_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SETUP_INPUT).odb

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(ASHTABULA_SDC)
set_propagated_clock [all_clocks]

set spef $::env(ECO_SETUP_SPEF)
if {![file exists $spef]} {
    error "setup swap ECO found no parasitics at $spef"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
if {[lsearch -exact $::env(CORNERS) slow] < 0} {
    error "setup swap ECO: the slow corner is not among CORNERS ($::env(CORNERS))"
}

set block  [ord::get_db_block]
set db     [ord::get_db]
set margin [expr {double($::env(ECO_SETUP_MARGIN))}]
set hold_reserve [expr {double($::env(ECO_SETUP_HOLD_RESERVE))}]
set swaps_per_endpoint 12

# ----------------------------------------------------------------------------
# Sign-off slacks
# ----------------------------------------------------------------------------
set files [glob -nocomplain $::env(ECO_SLACK_DIR)/timing/*/*/sta.tsv]
if {[llength $files] != 6} {
    error "setup swap ECO found [llength $files] slack tables under $::env(ECO_SLACK_DIR)/timing, not the 6 of two modes at three corners"
}
set misses [dict create]
set shift_misses 0
foreach file $files {
    set corner    [file tail [file dirname $file]]
    set file_mode [file tail [file dirname [file dirname $file]]]
    if {$corner ni {SS TT FF}} {
        error "setup swap ECO found the corner $corner in $file, not SS, TT or FF"
    }
    set channel [open $file]
    set rows 0
    while {[gets $channel line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "slack"} continue
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
            error "setup swap ECO cannot read this slack row of $file: $line"
        }
        lassign $fields - delay_type check - slack endpoint start
        set slack [expr {$slack * 1000.0}]
        incr rows
        if {$delay_type ne "max" || $slack >= $margin} continue
        if {$file_mode eq "shift"} {
            if {$slack < 0} {
                puts [format "setup swap ECO: shift %s %s %.1f ps, not mended here" $corner $endpoint $slack]
                incr shift_misses
            }
            continue
        }
        if {$corner ne "SS"} {
            if {$slack < 0} {
                puts [format "setup swap ECO: func %s %s %.1f ps, judged at SS only" $corner $endpoint $slack]
                incr shift_misses
            }
            continue
        }
        if {![dict exists $misses $endpoint] || $slack < [dict get $misses $endpoint]} {
            dict set misses $endpoint $slack
        }
    }
    close $channel
    if {$rows == 0} {
        error "setup swap ECO found no slack rows in $file"
    }
}
puts "setup swap ECO: [dict size $misses] func endpoints under $margin ps at SS in sign-off's slacks"

# ----------------------------------------------------------------------------
# The flow's timer
# ----------------------------------------------------------------------------
proc endpoint_pin {endpoint} {
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] != 1} {
        set pin [get_ports -quiet $endpoint]
    }
    if {[llength $pin] != 1} {
        error "setup swap ECO found no pin or port $endpoint"
    }
    return $pin
}

# Setup slack of an endpoint at SS, in ps
proc flow_setup {endpoint} {
    set ends [find_timing_paths -path_delay max -scenes slow -to [endpoint_pin $endpoint] -group_path_count 1]
    if {[llength $ends] == 0} {
        error "setup swap ECO: the flow's timer finds no setup path to $endpoint"
    }
    return [get_property [lindex $ends 0] slack]
}

set base [dict create]
dict for {endpoint slack} $misses {
    dict set base $endpoint [flow_setup $endpoint]
}

# Sign-off's slack with the change since the start of this session
proc predicted {endpoint} {
    global misses base
    return [expr {[dict get $misses $endpoint] + [flow_setup $endpoint] - [dict get $base $endpoint]}]
}

# Worst hold slack through a cell's pins on the flow's timer, in ps
proc through_hold {inst} {
    set room 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
            set room [expr {min($room, $slack)}]
        }
    }
    return $room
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

set variants [dict create]
proc variants_of {master_name} {
    global variants db
    if {[dict exists $variants $master_name]} {
        return [dict get $variants $master_name]
    }
    set found {}
    if {[regexp {^(.+)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master_name -> stem]} {
        set shape [footprint [$db findMaster $master_name]]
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

# Cells of the worst setup path to an endpoint, the capturing register left
# out, and neither macros nor dont-touch cells (the spares)
proc path_cells {endpoint} {
    set pin [endpoint_pin $endpoint]
    set ends [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1]
    set cells {}
    set capture ""
    if {[string first / $endpoint] >= 0} {
        set capture [[sta::sta_to_db_pin $pin] getInst]
    }
    foreach point [get_property [lindex $ends 0] points] {
        set point_pin [get_property $point pin]
        if {[string first / [get_full_name $point_pin]] < 0} continue
        set inst [[sta::sta_to_db_pin $point_pin] getInst]
        if {$inst eq $capture || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Swaps: at each step the single swap on the path that gains the most
# ----------------------------------------------------------------------------
set swapped [dict create]
set left {}
set ordered [lsort -real -index 1 [lmap endpoint [dict keys $misses] {
    list $endpoint [predicted $endpoint]
}]]
foreach item $ordered {
    set endpoint [lindex $item 0]
    set slack [predicted $endpoint]
    set start_slack $slack
    set count 0
    while {$slack < $margin && $count < $swaps_per_endpoint} {
        set best ""
        foreach inst [path_cells $endpoint] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set hold_before [through_hold $inst]
            foreach candidate [variants_of $master] {
                replace_cell $name $candidate
                set trial [predicted $endpoint]
                set hold_after [through_hold $inst]
                replace_cell $name $master
                if {$trial <= $slack + 0.05} continue
                if {$hold_after < min($hold_before, $hold_reserve)} continue
                if {$best eq "" || $trial > [lindex $best 2]} {
                    set best [list $inst $candidate $trial]
                }
            }
        }
        if {$best eq ""} break
        lassign $best inst candidate trial
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        replace_cell $name $candidate
        if {![dict exists $swapped $name]} {
            dict set swapped $name [list $master $candidate $endpoint]
        } else {
            dict set swapped $name [lreplace [dict get $swapped $name] 1 1 $candidate]
        }
        set slack [predicted $endpoint]
        incr count
    }
    puts [format "setup swap ECO: %s %.1f -> %.1f ps, %d swaps" $endpoint $start_slack $slack $count]
    if {$slack < 0} {
        lappend left [list $endpoint $slack]
    }
}

dict for {name entry} $swapped {
    puts "setup swap ECO: $name [lindex $entry 0] -> [lindex $entry 1] for [lindex $entry 2]"
}
puts "setup swap ECO: [dict size $swapped] cells swapped, [llength $left] endpoints left under 0 ps"

# Every endpoint's hold at every corner loaded after the swaps, on the
# flow's timer
puts "setup swap ECO: worst hold slack on the flow's extraction"
report_worst_slack -min -digits 1
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_SETUP_OUTPUT).odb

foreach entry $left {
    puts [format "setup swap ECO: still missed %s %.1f ps" {*}$entry]
}
if {[llength $left] > 0 || $shift_misses > 0} {
    error "setup swap ECO: [llength $left] func endpoints still miss setup, $shift_misses misses outside func at SS"
}
