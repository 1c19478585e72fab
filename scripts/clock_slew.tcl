# ============================================================================
# clock_slew.tcl - slew at every clock tree pin, per corner
# ============================================================================
#
# openroad -no_init -exit scripts/clock_slew.tcl, with the environment of
# load_corners.tcl. CHECK_SDC gives the mode, and its set_max_transition
# gives the limit. Exits 1 where a pin is over that limit, where a pin has no
# slew or no limit, or where the SDC sets no transition limit on clock paths.
# CLOCK_SLEW_FILE receives the slew of every pin at both corners.

source [file join [file dirname [info script]] load_corners.tcl]

set mode [regsub {^ashtabula_} [file rootname [file tail $constraints]] ""]

set failures 0
proc judge {condition message} {
    global failures
    if {$condition} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Kinds of pin
# ----------------------------------------------------------------------------
set kinds {
    port            "clock port"
    buffer_input    "buffer or inverter input"
    buffer_output   "buffer or inverter output"
    gate_input      "clock gate input"
    gate_output     "clock gate output"
    register        "register clock pin"
    macro           "macro clock pin"
    other_input     "other cell input"
    other_output    "other cell output"
}

proc iterm_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set side [expr {[$iterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match ICG* [$master getName]]} {
        return gate_$side
    }
    if {[$master isSequential]} {
        return register
    }
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        return buffer_$side
    }
    return other_$side
}

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------
# Every pin on a net that carries a clock: ports, buffers, inverters, clock
# gates on both sides, register and SRAM clock pins
set tree_pins {}
set pin_kinds {}
set missing {}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            lappend missing $name
            continue
        }
        dict set tree_pins [get_full_name $pin] $pin
        dict set pin_kinds [get_full_name $pin] [iterm_kind $iterm]
    }
    foreach bterm [$net getBTerms] {
        set port [get_ports -quiet [$bterm getName]]
        if {[llength $port] != 1} {
            lappend missing [$bterm getName]
            continue
        }
        dict set tree_pins [$bterm getName] [sta::get_port_pin_error "pin" $port]
        dict set pin_kinds [$bterm getName] port
    }
}
if {[llength $missing] > 0} {
    check_error "[llength $missing] clock net pins not found by name, the first [lrange $missing 0 4]"
}
if {[dict size $tree_pins] == 0} {
    check_error "no clock tree pin found in $mode"
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# {pin limit_ps}: the tightest SDC limit that holds at the pin. A limit on
# one clock holds on the pins that clock reaches.
set clock_limits {}
set design_limit ""
set port_limits {}
foreach entry $clock_transition_limits {
    lassign $entry scope name value
    switch $scope {
        clock {
            if {![dict exists $clock_limits $name] || $value < [dict get $clock_limits $name]} {
                dict set clock_limits $name $value
            }
        }
        design {
            if {$design_limit eq "" || $value < $design_limit} {
                set design_limit $value
            }
        }
        port {
            dict set port_limits $name $value
        }
    }
}

proc pin_limit {name pin} {
    global clock_limits design_limit port_limits
    set limit $design_limit
    if {[dict exists $port_limits $name]} {
        set value [dict get $port_limits $name]
        if {$limit eq "" || $value < $limit} {
            set limit $value
        }
    }
    if {[dict size $clock_limits] > 0} {
        foreach corner {slow fast} {
            foreach clock [dict keys [arrivals $pin $corner]] {
                if {![dict exists $clock_limits $clock]} continue
                set value [dict get $clock_limits $clock]
                if {$limit eq "" || $value < $limit} {
                    set limit $value
                }
            }
        }
    }
    return $limit
}

set limited [expr {[llength $clock_transition_limits] > 0}]

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------
# The larger of the rise and fall slew, late
proc pin_slew {pin scenes} {
    set worst ""
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set value [$vertex slew_scenes_string $edge $scenes max 0 3]
            if {![string is double -strict $value]} continue
            if {$worst eq "" || $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

# {name {kind limit slow fast}}
set rows {}
set unlimited {}
foreach {name pin} $tree_pins {
    set limit [expr {$limited ? [pin_limit $name $pin] : ""}]
    if {$limited && $limit eq ""} {
        lappend unlimited $name
    }
    dict set rows $name [list [dict get $pin_kinds $name] $limit]
}
foreach corner {slow fast} {
    array unset keys
    array set keys [list -scenes $corner]
    set scenes [sta::parse_scenes_or_all keys]
    foreach {name pin} $tree_pins {
        dict lappend rows $name [pin_slew $pin $scenes]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts ""
puts "Slew at [dict size $tree_pins] clock tree pins in $mode, in ps. Parasitics: $parasitics."
if {$limited} {
    puts "Transition limits on clock paths in $constraints:"
    foreach entry $clock_transition_limits {
        puts "  [lindex $entry 0] [lindex $entry 1] [lindex $entry 2] ps"
    }
} else {
    puts "$constraints sets no transition limit on clock paths."
}

set over {}
set unmeasured {}
set worst {}
set count {}
dict for {name row} $rows {
    lassign $row kind limit
    foreach corner {slow fast} slew [lrange $row 2 3] {
        if {$slew eq ""} {
            lappend unmeasured "$name ($corner)"
            continue
        }
        foreach key [list $corner [list $corner $kind]] {
            if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slew $name]
            }
        }
        dict incr count [list $corner $kind]
        if {$limit ne "" && $slew > $limit} {
            lappend over [list $slew $name $corner $limit]
        }
    }
}
set over [lsort -real -decreasing -index 0 $over]

puts ""
puts [format "%-6s %-6s %7s %8s %6s %5s  %s" mode corner pins worst limit over pin]
puts [string repeat - 76]
set limit_text [expr {$limited ? [tcl::mathfunc::min {*}[lmap entry $clock_transition_limits {lindex $entry 2}]] : "none"}]
foreach corner {slow fast} {
    set corner_over [llength [lsearch -all -index 2 $over $corner]]
    lassign [expr {[dict exists $worst $corner] ? [dict get $worst $corner] : {0.0 -}}] slew name
    puts [format "%-6s %-6s %7d %8.1f %6s %5d  %s" $mode $corner [dict size $tree_pins] $slew $limit_text $corner_over $name]
}

puts ""
puts "Worst slew by kind of pin:"
puts [format "  %-26s %-6s %6s %8s  %s" kind corner pins worst pin]
foreach {kind title} $kinds {
    foreach corner {slow fast} {
        set key [list $corner $kind]
        if {![dict exists $worst $key]} continue
        lassign [dict get $worst $key] slew name
        puts [format "  %-26s %-6s %6d %8.1f  %s" $title $corner [dict get $count $key] $slew $name]
    }
}

if {[llength $over] > 0} {
    puts ""
    puts "Pins over the limit, worst first ([llength $over], the first 20):"
    foreach entry [lrange $over 0 19] {
        lassign $entry slew name corner limit
        puts [format "  %-60s %-5s %7.1f  limit %s" $name $corner $slew $limit]
    }
}

set table_file [check_env CLOCK_SLEW_FILE [file join [file dirname $check_work] clock_slew_$mode.txt]]
file mkdir [file dirname $table_file]
set handle [open $table_file w]
puts $handle "# Slew at every clock tree pin in $mode, in ps, from scripts/clock_slew.tcl"
puts $handle "# Parasitics: $parasitics"
puts $handle [format "# %-58s %-14s %6s %7s %7s" pin kind limit slow fast]
dict for {name row} [lsort -stride 2 $rows] {
    lassign $row kind limit slow fast
    puts $handle [format "%-60s %-14s %6s %7s %7s" $name $kind \
        [expr {$limit eq "" ? "-" : $limit}] [expr {$slow eq "" ? "-" : $slow}] [expr {$fast eq "" ? "-" : $fast}]]
}
close $handle
puts ""
puts "Every pin in $table_file"
puts ""

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
judge $limited "$constraints sets a transition limit on clock paths"
judge [expr {[llength $unmeasured] == 0}] \
    "every clock tree pin has a slew at both corners[expr {[llength $unmeasured] ? ", not [llength $unmeasured]: [lrange $unmeasured 0 4]" : ""}]"
if {$limited} {
    judge [expr {[llength $unlimited] == 0}] \
        "every clock tree pin has a limit[expr {[llength $unlimited] ? ", not [llength $unlimited]: [lrange $unlimited 0 4]" : ""}]"
    set first [lmap entry [lrange $over 0 4] {format "%s %.1f ps at %s" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]}]
    judge [expr {[llength $over] == 0}] \
        "every clock tree pin within the SDC's limit[expr {[llength $over] ? ", not [llength $over]: $first" : ""}]"
}

puts ""
if {$failures > 0} {
    puts "CLOCK-SLEW FAIL ($mode): $failures misses"
    exit 1
}
puts "CLOCK-SLEW PASS ($mode)"
exit 0
