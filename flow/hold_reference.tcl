# ============================================================================
# hold_reference.tcl - input budgets from sign-off's worst reference pin
# ============================================================================

# Sign-off times each corner in a session of its own and counts each input
# budget from the register clock pin nearest the mean arrival on its own
# extraction. That pin can sit on a branch of the tree, or in shift in a
# whole tree, that shares no clock path with the input's capture registers,
# and the input then gets no common-path credit. A session of the flow picks
# its own pin on its own wires, which in release 1.0 left the lane and scan
# inputs up to 28 ps short of hold at sign-off. Hold sessions therefore give
# each group of inputs the worst pin that sign-off can pick: a register
# clock pin that shares the least clock path with the group's capture
# registers (none at all when the clock has several trees), and of those
# the nearest to the mean at every corner.
#
# Sourced after /opt/signoff/sdc.tcl and the constraints. Giving a port a
# new -reference_pin on its clock and edge replaces the pin of its input
# delay, so its maximum delay counts from the new pin too.

namespace eval ::hold_reference {
    variable parent [dict create]
}

# Clock net above a clock net, or the port that drives it
proc ::hold_reference::above {net} {
    variable parent
    if {[dict exists $parent $net]} {
        return [dict get $parent $net]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set above port:[[lindex [$net getBTerms] 0] getName]
    } else {
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input $iterm
                    break
                }
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "hold reference: clock net [$net getName] has a driver [$inst getName] without an input"
        }
        set above [$input getNet]
    }
    dict set parent $net $above
    return $above
}

# Clock nets from the port down to a register clock pin
proc ::hold_reference::clock_path {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set path {}
    while {![string match port:* $net]} {
        set path [linsert $path 0 [$net getName]]
        set net [above $net]
    }
    return [linsert $path 0 $net]
}

# Register clock pins that an input's data reaches
proc ::hold_reference::capture_pins {port clock_pins} {
    set found {}
    foreach endpoint [get_fanout -from $port -flat -endpoints_only] {
        set name [get_full_name $endpoint]
        set split [string last / $name]
        if {$split < 0} continue
        set inst [string range $name 0 [expr {$split - 1}]]
        if {[dict exists $clock_pins $inst]} {
            lappend found [dict get $clock_pins $inst]
        }
    }
    return [lsort -unique $found]
}

# Clock nets that a register's clock path shares with a set of nets
proc ::hold_reference::common {path shared} {
    set count 0
    foreach net $path {
        if {![dict exists $shared $net]} break
        incr count
    }
    return $count
}

# Every port of ports that counts from clock gets the worst pin for its
# capture registers, and a minimum delay of min_delay (in the session's time
# unit) less the amount by which that pin's early arrival trails the
# earliest early arrival among the pins that sign-off could pick: those
# within HOLD_REFERENCE_WINDOW ps of the mean at every corner. Sign-off picks
# its pin by the midpoint of early and late arrival, while the input
# launches at the pin's early arrival, and pins with one midpoint differ in
# early arrival by a few ps.
proc retime_input_references {clock ports min_delay} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        error "hold reference: $clock has no built tree"
    }

    # Clock path and arrival of every register against the mean
    set clock_pins [dict create]
    set objects    [dict create]
    set paths      [dict create]
    set offsets    [dict create]
    dict for {pin corners} $pins {
        set label [sta::get_full_name $pin]
        dict set clock_pins [get_full_name [$pin instance]] $label
        dict set objects $label $pin
        dict set paths $label [::hold_reference::clock_path $pin]
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set off 0
        dict for {corner time} [dict get $rising $name] {
            set off [expr {max($off, abs($time - [dict get $means $corner]))}]
        }
        set early [dict create]
        dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise min] {
            lassign $key key_clock corner edge
            if {$key_clock eq $name && $edge eq "rise"} {
                dict set early $corner $time
            }
        }
        dict set offsets $label [list $off $early]
    }
    set window [expr {[sta::time_ui_sta $::env(HOLD_REFERENCE_WINDOW)]}]

    # The session's own pin, for the log
    set own ""
    foreach key [array names ::clock_arrival::chosen $name,*] {
        set own [lindex [split $key ,] 1]
    }

    # Worst pin of each port: the fewest clock nets shared with its capture
    # registers, then the nearest to the mean at every corner
    set chosen [dict create]
    set groups [dict create]
    set kept   0
    foreach port [get_ports $ports] {
        set captured [::hold_reference::capture_pins $port $clock_pins]
        if {![llength $captured]} {
            incr kept
            continue
        }
        if {![dict exists $groups $captured]} {
            set shared [dict create]
            foreach label $captured {
                foreach net [dict get $paths $label] {
                    dict set shared $net 1
                }
            }
            set best {}
            set ranks {}
            dict for {label entry} $offsets {
                set rank [list [::hold_reference::common [dict get $paths $label] $shared] [lindex $entry 0] $label]
                lappend ranks $rank
                if {$best eq "" || [lindex $rank 0] < [lindex $best 0] ||
                    ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
                    set best $rank
                }
            }

            # Earliest early arrival at each corner within the window
            set earliest [dict create]
            foreach rank $ranks {
                lassign $rank common off label
                if {$common != [lindex $best 0] || ($off > $window && $label ne [lindex $best 2])} continue
                dict for {corner time} [lindex [dict get $offsets $label] 1] {
                    if {![dict exists $earliest $corner] || $time < [dict get $earliest $corner]} {
                        dict set earliest $corner $time
                    }
                }
            }
            set trail 0.0
            dict for {corner time} [lindex [dict get $offsets [lindex $best 2]] 1] {
                set trail [expr {max($trail, $time - [dict get $earliest $corner])}]
            }
            lappend best $trail
            set own_common -
            if {[dict exists $paths $own]} {
                set own_common [::hold_reference::common [dict get $paths $own] $shared]
            }
            dict set groups $captured [list {*}$best $own_common]
        }
        lassign [dict get $groups $captured] common off label trail own_common
        dict lappend chosen [list $label $common $own_common $trail] $port
    }

    dict for {key members} $chosen {
        lassign $key label common own_common trail
        set delay [expr {$min_delay - [sta::time_sta_ui $trail]}]
        set_input_delay -clock $name -reference_pin [dict get $objects $label] -min $delay $members
        puts [format "Hold reference %s: %d inputs (%s) from %s, %d clock nets shared (%s from %s), %.1f ps from the mean, minimum delay %.1f" \
            $name [llength $members] [get_full_name [lindex $members 0]] $label $common \
            $own_common [expr {$own eq "" ? "none" : $own}] \
            [sta::time_sta_ui [lindex [dict get $offsets $label] 0]] $delay]
    }
    if {$kept > 0} {
        puts "Hold reference $name: $kept inputs reach no register of the clock and keep their pin"
    }
    return $chosen
}

# Inputs whose delay the constraints count from a reference pin, by clock
proc referenced_inputs {} {
    set found [dict create]
    dict for {pin keys} $::clock_arrival::referenced {
        foreach key [dict keys $keys] {
            set clock [sta::get_name [lindex [split $key ,] 0]]
            dict lappend found $clock [$pin port]
        }
    }
    return $found
}

# The same from a constraints file that write_sdc wrote, whose commands ran
# before /opt/signoff/sdc.tcl was sourced
proc written_referenced_inputs {file} {
    set found [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![string match set_input_delay* $line] || [string first -reference_pin $line] < 0} continue
        if {![regexp {get_clocks \{([^\}]+)\}} $line -> clock] ||
            ![regexp {get_ports \{([^\}]+)\}\]\s*$} $line -> names]} {
            error "hold reference: unparsed line of $file: $line"
        }
        foreach name $names {
            set port [get_ports $name]
            if {[llength $port] != 1} {
                error "hold reference: $file names the port $name, which the design does not hold"
            }
            if {![dict exists $found $clock] || [lsearch -exact [dict get $found $clock] $port] < 0} {
                dict lappend found $clock $port
            }
        }
    }
    close $channel
    return $found
}
