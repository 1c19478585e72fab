# ============================================================================
# hold_drift.tcl - hold slack drift between two sets of slack tables
# ============================================================================
#
# tclsh scripts/hold_drift.tcl FROM TO. Each is a folder of hold_slacks.tcl
# tables (MODE/CORNER.tsv) or a sign-off output folder (timing/MODE/CORNER/
# sta.tsv). Endpoints in both are compared by class, and the drift is TO's
# slack less FROM's, so a negative drift is slack lost on the way to TO.
# Exits 1 where a table can't be read or no endpoint is in both.

proc fail {message} {
    puts "HOLD-DRIFT FAIL: $message"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: tclsh hold_drift.tcl FROM TO"
}
lassign $argv from to

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# {MODE CORNER} to {endpoint {slack class}}, with slack in ps and class ""
# where the table gives none
proc read_tables {folder} {
    set tables [dict create]
    foreach file [glob -nocomplain $folder/*/*.tsv] {
        set mode   [file tail [file dirname $file]]
        set corner [file rootname [file tail $file]]
        set rows [dict create]
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            if {[string match #* $line] || [string match endpoint\t* $line]} continue
            set fields [split $line \t]
            if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]]} {
                fail "unreadable row in $file: $line"
            }
            lassign $fields endpoint class slack
            dict set rows $endpoint [list $slack $class]
        }
        close $channel
        dict set tables [list $mode $corner] $rows
    }
    foreach file [glob -nocomplain $folder/timing/*/*/sta.tsv] {
        set corner [file tail [file dirname $file]]
        set mode   [file tail [file dirname [file dirname $file]]]
        set rows [dict create]
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            set fields [split $line \t]
            if {[lindex $fields 0] ne "slack"} continue
            if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
                fail "unreadable row in $file: $line"
            }
            lassign $fields - delay_type check - slack endpoint
            if {$delay_type ne "min" || $check ne "hold"} continue
            set slack [expr {$slack * 1000.0}]
            if {![dict exists $rows $endpoint] || $slack < [lindex [dict get $rows $endpoint] 0]} {
                dict set rows $endpoint [list $slack ""]
            }
        }
        close $channel
        dict set tables [list $mode $corner] $rows
    }
    if {[dict size $tables] == 0} {
        fail "no slack tables in $folder"
    }
    return $tables
}

set before [read_tables $from]
set after  [read_tables $to]

# ----------------------------------------------------------------------------
# Drift
# ----------------------------------------------------------------------------
proc quantile {sorted fraction} {
    set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
    return [lindex $sorted $index]
}

puts "Hold slack drift from $from to $to (ps; negative is slack lost)"
puts [format "%-6s %-3s %-9s %7s %8s %8s %8s %8s %8s  %s" \
    mode corner class endpoints worst 5% median 95% best "worst endpoint"]
set compared 0
foreach key [lsort [dict keys $before]] {
    if {![dict exists $after $key]} {
        puts "[join $key /]: only in $from"
        continue
    }
    lassign $key mode corner
    set first  [dict get $before $key]
    set second [dict get $after $key]
    set drifts [dict create]
    set worst  [dict create]
    set missing 0
    dict for {endpoint entry} $first {
        if {![dict exists $second $endpoint]} {
            incr missing
            continue
        }
        lassign $entry slack class
        lassign [dict get $second $endpoint] later other
        if {$class eq ""} {
            set class $other
        }
        if {$class eq ""} {
            set class unknown
        }
        set drift [expr {$later - $slack}]
        dict lappend drifts $class $drift
        if {![dict exists $worst $class] || $drift < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $drift $endpoint]
        }
    }
    foreach class [lsort [dict keys $drifts]] {
        set values [lsort -real [dict get $drifts $class]]
        incr compared [llength $values]
        puts [format "%-6s %-3s %-9s %7d %8.1f %8.1f %8.1f %8.1f %8.1f  %s" \
            $mode $corner $class [llength $values] [lindex $values 0] \
            [quantile $values 0.05] [quantile $values 0.5] [quantile $values 0.95] \
            [lindex $values end] [lindex [dict get $worst $class] 1]]
    }
    puts [format "%-6s %-3s %d endpoints of %s not in %s" $mode $corner $missing $from $to]
}
if {$compared == 0} {
    fail "no endpoint is in both $from and $to"
}
