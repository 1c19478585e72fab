# ============================================================================
# gray_table.tcl - Gray pointer delay and skew at both corners
# ============================================================================
#
# openroad -no_init -exit scripts/gray_table.tcl, with the environment of
# load_corners.tcl and GRAY_TABLE_FILE for the table. Exits 1 on a miss, on a
# bus or bit that it cannot find, and when the parasitics are not extracted
# ones. CHECK_DEMO=far_flop moves one first synchronizer flop to the far end
# of the strip, which must fail the delay and the skew. CHECK_DEMO=renamed_bus
# renames lane 2's read pointer synchronizer, which must fail as a bus that
# cannot be found.

# ----------------------------------------------------------------------------
# Demonstration
# ----------------------------------------------------------------------------
# The moved flop has no extracted wire, so the far_flop demonstration
# estimates all parasitics from placement. The renamed bus is spoiled after
# the SPEF is read (rename_bus below), so that it keeps its extracted wires.
proc demo_spoil {kind} {
    if {$kind eq "renamed_bus"} {
        return
    }
    if {$kind ne "far_flop"} {
        check_error "unknown demonstration $kind"
    }
    set block [ord::get_db_block]
    set name {g_lane[0].receiver/write_pointer_sync/first_stage[2]*}
    set flops [get_cells -hierarchical $name]
    if {[llength $flops] != 1} {
        check_error "the demonstration found [llength $flops] cells named $name"
    }
    # The database keeps the escaped form of the name
    set wanted [get_full_name $flops]
    set inst NULL
    foreach candidate [$block getInsts] {
        if {[string map {\\ ""} [$candidate getName]] eq $wanted} {
            set inst $candidate
            break
        }
    }
    if {$inst eq "NULL"} {
        check_error "the demonstration found no database instance $wanted"
    }
    set die [$block getDieArea]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {[$die xMax] - 20 * [$block getDbUnitsPerMicron]}] $y
    puts "demonstration: [$inst getName] moved from x = [expr {$x / double([$block getDbUnitsPerMicron])}] um to the east end"
    set ::env(CHECK_SPEF_SLOW) ""
    set ::env(CHECK_SPEF_FAST) ""
}

proc rename_bus {} {
    set prefix {g_lane[2].receiver/read_pointer_sync/first_stage}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string first $prefix [string map {\\ ""} $name]] != 0} continue
        set new_name [string map {read_pointer_sync read_pointer_hold} $name]
        if {![$inst rename $new_name]} {
            check_error "the demonstration could not rename $name"
        }
        incr count
    }
    if {$count == 0} {
        check_error "the demonstration found no instance named $prefix*"
    }
    puts "demonstration: $count first stage flops of $prefix renamed to read_pointer_hold"
}

source [file join [file dirname [info script]] load_corners.tcl]

if {$check_demo eq "renamed_bus"} {
    rename_bus
}

set delay_max       600.0
set skew_max        250.0
set bits_per_bus    5
set corners         {slow fast}
set table_file      [check_env GRAY_TABLE_FILE $project_root/build/gray_table/gray_table.txt]

set expected_buses {}
foreach direction {write read} {
    foreach lane {0 1 2 3} {
        lappend expected_buses "lane $lane $direction"
    }
}

set failures 0
set lines {}
proc emit {line} {
    global lines
    puts $line
    lappend lines $line
}
proc judge {condition message} {
    global failures
    if {$condition} {
        emit "pass  $message"
    } else {
        emit "FAIL  $message"
        incr failures
    }
}

# Columns as wide as their longest entry, ruled as a reStructuredText
# simple table
proc emit_table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set i 0
        foreach cell $row {
            if {[string length $cell] > [lindex $widths $i]} {
                lset widths $i [string length $cell]
            }
            incr i
        }
    }
    set rule {}
    foreach width $widths {
        lappend rule [string repeat = $width]
    }
    set rule [join $rule "  "]
    emit $rule
    foreach row [concat [list $header] [list {}] $rows] {
        if {$row eq {}} {
            emit $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        emit [string trimright [join $cells "  "]]
    }
    emit $rule
}

proc literal {name} {
    return "``$name``"
}

# ----------------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------------
# Each first synchronizer stage of a pointer, and the register that launches
# its bit, found through the fan-in of its D pin
set found {}
foreach cell [get_cells -hierarchical *_pointer_sync/first_stage*] {
    set name [get_full_name $cell]
    if {![regexp {^g_lane\[(\d+)\]\.receiver/(write|read)_pointer_sync/first_stage\[(\d+)\]} $name -> lane direction bit]} {
        check_error "unexpected synchronizer name $name"
    }
    set capture [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    if {[llength $capture] != 1} {
        check_error "no D pin on $name"
    }

    set launch {}
    foreach pin [get_fanin -to $capture -startpoints_only -flat] {
        if {[get_property $pin is_port]} {
            lappend launch "port [get_full_name $pin]"
            continue
        }
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
            lappend launch [get_full_name $clock_pin]
        }
    }
    dict set found "lane $lane $direction" $bit [list [lsort -unique $launch] $capture $name]
}

# A bus is complete when every bit has its first flop and one launching
# register. Everything short of that is a miss.
set misses {}
set complete {}
foreach bus [dict keys $found] {
    if {$bus ni $expected_buses} {
        lappend misses "the $bus pointer is not one of the [llength $expected_buses] buses expected"
    }
}
foreach bus $expected_buses {
    if {![dict exists $found $bus]} {
        lappend misses "cannot find the $bus pointer, no first synchronizer flop"
        continue
    }
    set bits [dict get $found $bus]
    set absent {}
    for {set bit 0} {$bit < $bits_per_bus} {incr bit} {
        if {![dict exists $bits $bit]} {
            lappend absent $bit
        }
    }
    if {[llength $absent] > 0} {
        lappend misses "cannot find bit [join $absent {, }] of the $bus pointer, [dict size $bits] of $bits_per_bus bits found"
    }
    set extra {}
    foreach bit [lsort -integer [dict keys $bits]] {
        if {$bit >= $bits_per_bus} {
            lappend extra $bit
        }
    }
    if {[llength $extra] > 0} {
        lappend misses "the $bus pointer has bits [join $extra {, }] beyond its $bits_per_bus bits"
    }
    set launched 1
    dict for {bit entry} $bits {
        set launch [lindex $entry 0]
        if {[llength $launch] != 1 || [string match "port *" [lindex $launch 0]]} {
            lappend misses "cannot find one launching register for bit $bit of the $bus pointer, found [llength $launch] ([join $launch {, }])"
            set launched 0
        }
    }
    if {[llength $absent] == 0 && [llength $extra] == 0 && $launched} {
        lappend complete $bus
    }
}

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------
# The rising launch edge at the clock pin and the later of the D pin's rise
# and fall, late against late and early against early
proc pin_times {pin corner} {
    set found [arrivals $pin $corner]
    if {[dict size $found] != 1} {
        check_error "[get_full_name $pin] has arrivals of [dict size $found] clocks at the $corner corner"
    }
    set edges [lindex [dict values $found] 0]
    if {![dict exists $edges "^"]} {
        check_error "[get_full_name $pin] has no arrival from a rising clock edge at the $corner corner"
    }
    lassign [dict get $edges "^"] rise_early rise_late fall_early fall_late
    set early {}
    set late {}
    foreach {value list} [list $rise_early early $fall_early early $rise_late late $fall_late late] {
        if {$value ne "---"} {
            lappend $list $value
        }
    }
    if {$early eq "" || $late eq ""} {
        check_error "no arrival at [get_full_name $pin] at the $corner corner"
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

set bit_rows {}
set skew_rows {}
set worst_delay 0.0
set worst_skew 0.0
set delays_measured 0
set skews_measured 0
set over_limit 0
foreach bus $expected_buses {
    if {$bus ni $complete} {
        if {![dict exists $found $bus]} {
            lappend bit_rows [list $bus "" "" "cannot find" "" "" FAIL]
        } else {
            dict for {bit entry} [lsort -stride 2 -integer [dict get $found $bus]] {
                lassign $entry launch capture name
                set register [expr {[llength $launch] == 1 ? [literal [regsub {/[^/]+$} [lindex $launch 0] ""]] : "cannot find"}]
                lappend bit_rows [list $bus $bit "" $register [literal $name] "" FAIL]
            }
        }
        lappend skew_rows [list $bus "" "" "cannot find"]
        continue
    }

    set arrivals_at_d {}
    foreach bit [lsort -integer [dict keys [dict get $found $bus]]] {
        lassign [dict get $found $bus $bit] launch capture name
        set launch [get_pins [lindex $launch 0]]
        set register [regsub {/[^/]+$} [get_full_name $launch] ""]
        foreach corner $corners {
            lassign [pin_times $launch $corner] launch_early launch_late
            lassign [pin_times $capture $corner] capture_early capture_late
            set delay [expr {$capture_late - $launch_late}]
            dict lappend arrivals_at_d $corner [list $capture_early $capture_late]
            incr delays_measured
            if {$delay > $worst_delay} {
                set worst_delay $delay
            }
            set result pass
            if {$delay > $delay_max} {
                set result FAIL
                incr over_limit
            }
            lappend bit_rows [list $bus $bit $corner [literal $register] [literal $name] [format %.1f $delay] $result]
        }
    }

    set row [list $bus]
    set result pass
    foreach corner $corners {
        set early {}
        set late {}
        foreach pair [dict get $arrivals_at_d $corner] {
            lappend early [lindex $pair 0]
            lappend late [lindex $pair 1]
        }
        set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
        incr skews_measured
        lappend row [format %.1f $skew]
        if {$skew > $worst_skew} {
            set worst_skew $skew
        }
        if {$skew > $skew_max} {
            set result FAIL
            incr over_limit
        }
    }
    lappend skew_rows [concat $row [list $result]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set title "Gray pointer buses of [file tail $database]"
emit $title
emit [string repeat = [string length $title]]
emit ""
emit ":Database: $database"
emit ":Constraints: $constraints"
if {[string match estimated* $parasitics]} {
    emit ":Parasitics: $parasitics"
} else {
    emit ":Slow corner: $spef_slow"
    emit ":Fast corner: $spef_fast"
}
emit ""
emit "The following table gives, at each corner, the delay of every Gray pointer"
emit "bit from the clock pin of its launching register to the D pin of its first"
emit "synchronizer flop (late arrivals), against [format %.0f $delay_max] ps."
emit ""
emit_table [list Bus Bit Corner "Launching register" "First synchronizer flop" "Delay (ps)" Result] $bit_rows
emit ""
emit "The following table gives the skew of each bus, the latest late minus the"
emit "earliest early arrival at its first synchronizer flops after one launching"
emit "edge, against [format %.0f $skew_max] ps."
emit ""
emit_table [list Bus "Slow (ps)" "Fast (ps)" Result] $skew_rows
emit ""

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
set bus_count [llength $expected_buses]
foreach miss $misses {
    judge 0 $miss
}
if {[llength $misses] == 0} {
    judge 1 "all $bus_count Gray buses found, $bits_per_bus bits each, every bit with one launching register"
}
set corner_count [llength $corners]
judge [expr {$worst_delay <= $delay_max && $delays_measured > 0}] \
    [format "longest bit delay %.1f ps over %d bits at %d corners, at most %.0f" \
        $worst_delay [expr {$delays_measured / $corner_count}] $corner_count $delay_max]
judge [expr {$worst_skew <= $skew_max && $skews_measured > 0}] \
    [format "largest bus skew %.1f ps over %d buses at %d corners, at most %.0f" \
        $worst_skew [expr {$skews_measured / $corner_count}] $corner_count $skew_max]
judge [expr {![string match estimated* $parasitics]}] "figures from extracted parasitics"

file mkdir [file dirname $table_file]
set handle [open $table_file w]
puts $handle [join $lines "\n"]
close $handle
puts "table written to $table_file"

if {$failures > 0} {
    puts "GRAY-TABLE FAIL: $failures checks missed, $over_limit figures over their limits"
    exit 1
}
puts "GRAY-TABLE PASS"
exit 0
