# ============================================================================
# eco_hold_swap.tcl - last hold misses by threshold swaps, without routing
# ============================================================================

# The hold ECO gives an endpoint only as many delay buffers as its setup
# slack allows, counted with the slow corner's largest buffer delay, so an
# endpoint with little setup slack can keep a miss of a few ps. On run 11
# these were the lane 2 buffer words read into the core, which in shift see
# the lane tree launch and the core tree capture with no common branch.
# Such a miss is mended here without a new cell or wire: the cell that
# launches the path (a register, or the buffer behind an input port) goes
# one threshold step slower, which adds a few ps at every corner to every
# path it starts. A swap is taken only where the paths it starts keep the
# setup reserve on the flow's own extraction.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SWAP_INPUT).odb

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(ASHTABULA_SDC)
set_propagated_clock [all_clocks]

set spef $::env(ECO_SWAP_SPEF)
if {![file exists $spef]} {
    error "hold swap ECO found no parasitics at $spef"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

set block  [ord::get_db_block]
set db     [ord::get_db]
set margin [expr {$::env(ECO_SWAP_MARGIN) / 1000.0}]
set setup_reserve [expr {double($::env(ECO_SWAP_SETUP_RESERVE))}]
# Largest added delay of one step at the slow corner, in ps
set step_estimate 12.0

# ----------------------------------------------------------------------------
# Sign-off slacks
# ----------------------------------------------------------------------------
set files [glob -nocomplain $::env(ECO_SLACK_DIR)/timing/*/*/sta.tsv]
if {[llength $files] != 6} {
    error "hold swap ECO found [llength $files] slack tables under $::env(ECO_SLACK_DIR)/timing, not the 6 of two modes at three corners"
}
set misses [dict create]
foreach file $files {
    set channel [open $file]
    set rows 0
    while {[gets $channel line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "slack"} continue
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
            error "hold swap ECO cannot read this slack row of $file: $line"
        }
        lassign $fields - delay_type check - slack endpoint start
        incr rows
        if {$delay_type eq "min" && $check eq "hold" && $slack < $margin} {
            if {![dict exists $misses $endpoint] || $slack < [lindex [dict get $misses $endpoint] 0]} {
                dict set misses $endpoint [list $slack $start]
            }
        }
    }
    close $channel
    if {$rows == 0} {
        error "hold swap ECO found no slack rows in $file"
    }
}
puts "hold swap ECO: [dict size $misses] endpoints under [expr {$margin * 1000}] ps"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
set flavours {R L SL}
proc slower_master {master} {
    global flavours db
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
        return ""
    }
    set index [expr {[lsearch $flavours $flavour] - 1}]
    if {$index < 0} {
        return ""
    }
    set name $stem[lindex $flavours $index]
    if {[$db findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

# The cell that launches a path: the register of its start pin, or the
# first buffer behind an input port
proc launching_cell {start} {
    set block [ord::get_db_block]
    if {[string first / $start] >= 0} {
        set pin [get_pins -quiet $start]
        if {[llength $pin] != 1} {
            error "hold swap ECO found no pin $start"
        }
        return [[sta::sta_to_db_pin $pin] getInst]
    }
    set bterm [$block findBTerm $start]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "hold swap ECO found no port $start"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Worst setup slack over the paths that a cell starts, in ps
proc launch_room {inst} {
    set room 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} continue
        set room [expr {min($room, $slack)}]
    }
    return $room
}

set swapped [dict create]
set left {}
dict for {endpoint entry} $misses {
    lassign $entry slack start
    set inst [launching_cell $start]
    if {$inst eq "NULL"} {
        lappend left "$endpoint (no launching cell for $start)"
        continue
    }
    set name [$inst getName]
    if {[dict exists $swapped $name]} continue
    set master [[$inst getMaster] getName]
    set new_master [slower_master $master]
    if {$new_master eq ""} {
        lappend left "$endpoint ($name is $master, no slower variant)"
        continue
    }
    set room [launch_room $inst]
    if {$room < $step_estimate + $setup_reserve} {
        lappend left "$endpoint ($name keeps [format %.1f $room] ps of setup slack)"
        continue
    }
    replace_cell $name $new_master
    dict set swapped $name [list $master $new_master $endpoint [format %.1f [expr {$slack * 1000}]]]
}
dict for {name entry} $swapped {
    puts "hold swap ECO: $name [lindex $entry 0] -> [lindex $entry 1] for [lindex $entry 2] ([lindex $entry 3] ps)"
}
foreach item $left {
    puts "hold swap ECO: not mended: $item"
}
puts "hold swap ECO: [dict size $swapped] cells swapped, [llength $left] endpoints left"

check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_SWAP_OUTPUT).odb
