# ============================================================================
# repair_clock_slew.tcl - drivers of slow clock nets moved, loads resized
# ============================================================================

# The tree builder hangs up to 15 leaf buffers on each buffer of its last
# branch level and leaves that buffer at its branch point, which can lie at
# one corner of its loads. On the tree of 267cbbd the far leaf buffers sat 30
# to 45 um of M5 wire from it and read up to 105 ps of slew at both corners
# by the placement estimate (112.1 ps at SS extracted), since the wire and
# not the driver sets it. Each buffer-driven tree net over the target gets
# its driver moved to the centre of its loads, and where that is not enough
# its BUFx16f loads take the x12 size. The depth of the tree stays as built
# below its root. Copies of the driver that took half the loads were tried
# first, and only moved the same wire onto the net above. Nets of a clock
# gate are left to the gate's size.

# Target: the SDC's clock-path limit less the flow's slew margin, which
# covers the step from the placement estimate to extracted wires
set sdc_handle [open $::env(ASHTABULA_SDC)]
set sdc_text [read $sdc_handle]
close $sdc_handle
if {![regexp -line {^set_max_transition -clock_path (\S+) \[all_clocks\]$} $sdc_text -> slew_limit]} {
    error "$::env(ASHTABULA_SDC) sets no transition limit on clock paths"
}
set slew_target [expr {$slew_limit * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set slew_rounds 3

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Wires estimated again, then a timing update, since a vertex's slew is
# read as it stands and the estimate alone leaves the old figure there
proc update_estimate {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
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

# Tree nets driven by a buffer that a buffer drives, with their worst load
# pin slew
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
        if {$worst > $target && [llength $loads] >= 2} {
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
# Each driver over the target moves to the centre of its loads. A move that
# puts the driver's own input net over the target, or gains nothing, is
# undone.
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

set moves 0
for {set round 1} {$round <= $slew_rounds} {incr round} {
    update_estimate
    set trials {}
    foreach item [slow_tree_nets $slew_target] {
        lassign $item net driver loads worst
        set driver_inst [$driver getInst]
        lassign [$driver_inst getLocation] old_x old_y
        lassign [pins_centre $loads] new_x new_y
        if {abs($new_x - $old_x) + abs($new_y - $old_y) < $micron} continue
        $driver_inst setLocation $new_x $new_y
        lappend trials [list $net $driver_inst $worst $old_x $old_y \
            [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / $micron}]]
    }
    if {[llength $trials] == 0} break

    update_estimate
    foreach trial $trials {
        lassign $trial net driver_inst worst old_x old_y distance
        set now [worst_load_slew $net]
        set input_worst [worst_load_slew [[$driver_inst findITerm A] getNet]]
        if {$input_worst > $slew_target || $now >= $worst} {
            $driver_inst setLocation $old_x $old_y
            puts [format "Clock slew round %d: %s %.1f ps, move undone (%.1f ps, input net %.1f ps)" \
                $round [$net getName] $worst $now $input_worst]
            continue
        }
        incr moves
        puts [format "Clock slew round %d: %s %.1f ps to %.1f ps, driver moved %.1f um, input net %.1f ps" \
            $round [$net getName] $worst $now $distance $input_worst]
    }
}

# ----------------------------------------------------------------------------
# Clock ports
# ----------------------------------------------------------------------------
# The tree builder gives a clock port two loads, the tree's first buffer and
# a delay buffer, which can stand 110 um apart, and the padding buffers that
# come later sit on that net. Where a port's loads are over the target, one
# BUFx12 at their centre takes them. It delays every sink of that clock
# alike, so the root padding takes it up in its mean.
set root_master BUFx12_ASAP7_75t_L
set roots 0
update_estimate
foreach net [sta::find_all_clk_nets] {
    if {[$net getFirstOutput] ne "NULL" || [llength [$net getBTerms]] != 1} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] < 2} continue
    set worst [worst_load_slew $net]
    if {$worst <= $slew_target} continue
    set port [[lindex [$net getBTerms] 0] getName]
    lassign [pins_centre $loads] x y
    insert_buffer -buffer_cell $root_master -net [get_nets [$net getName]] \
        -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
        -buffer_name ${port}_root -net_name ${port}_root
    set root_net [[lindex $loads 0] getNet]
    if {[$root_net getFirstOutput] eq "NULL"} {
        error "the loads of clock port $port are not behind the inserted buffer"
    }
    $root_net setSigType CLOCK
    [[$block findBTerm $port] getNet] setSigType CLOCK
    incr roots
    puts [format "Clock slew: port %s %.1f ps over %d loads, %s %s at their centre" \
        $port $worst [llength $loads] $root_master [[[$root_net getFirstOutput] getInst] getName]]
}

# Loads of the nets still over
# Their BUFx16f leaf buffers take the x12 size, which halves the pin load
# at the end of the wire. A leaf buffer whose own net would go over the
# target keeps its size.
set small_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set large_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set resized {}
update_estimate
foreach item [slow_tree_nets $slew_target] {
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
        if {[$iterm isInputSignal] && [worst_pin_slew [$iterm getName /]] > $slew_target} {
            $inst swapMaster $large_master
            incr kept
            break
        }
    }
}
puts "Clock slew: [expr {[llength $resized] - $kept}] leaf buffers resized to BUFx12_ASAP7_75t_L"

# Nets still over are reported, and sign-off's and the project's slew
# checks judge them on the routed block
update_estimate
set left [slow_tree_nets $slew_target]
foreach item $left {
    puts [format "Clock slew over %.1f ps: %s %.1f ps" $slew_target [[lindex $item 0] getName] [lindex $item 3]]
}
puts [format "Clock slew target %.1f ps: %d drivers moved, %d port buffers, %d buffer-driven tree nets over" \
    $slew_target $moves $roots [llength $left]]
