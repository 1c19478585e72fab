# ============================================================================
# hold_slacks.tcl - hold slack of every endpoint, one mode and corner
# ============================================================================
#
# Run in the flow's environment (make hold-slacks), one corner a session as
# sign-off times them. Environment:
#   HOLD_SLACKS_DB          database (required)
#   HOLD_SLACKS_MODE        func or shift
#   HOLD_SLACKS_CORNER      SS, TT or FF; CORNERS holds the flow's name of it
#   HOLD_SLACKS_PARASITICS  global_route (the database's guides), placement,
#                           a SPEF for every corner, or a folder of CORNER.spef
#   HOLD_SLACKS_REFERENCE   sdc (the constraints' own pins, as sign-off) or
#                           worst (the hold sessions' pins)
#   HOLD_SLACKS_BELOW       endpoints under this slack are written (ps)
#   HOLD_SLACKS_OUT         folder; the table goes to MODE/CORNER.tsv
# Each row holds the endpoint, its class, its slack in ps and the start of
# its worst path.

proc fail {message} {
    puts "HOLD-SLACKS FAIL: $message"
    exit 1
}

foreach name {HOLD_SLACKS_DB HOLD_SLACKS_MODE HOLD_SLACKS_CORNER HOLD_SLACKS_PARASITICS
              HOLD_SLACKS_REFERENCE HOLD_SLACKS_BELOW HOLD_SLACKS_OUT CORNERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode       $::env(HOLD_SLACKS_MODE)
set corner     $::env(HOLD_SLACKS_CORNER)
set parasitics $::env(HOLD_SLACKS_PARASITICS)
set reference  $::env(HOLD_SLACKS_REFERENCE)
if {$mode ni {func shift}} {
    fail "HOLD_SLACKS_MODE is '$mode', not func or shift"
}
if {$corner ni {SS TT FF}} {
    fail "HOLD_SLACKS_CORNER is '$corner', not SS, TT or FF"
}
if {$reference ni {sdc worst}} {
    fail "HOLD_SLACKS_REFERENCE is '$reference', not sdc or worst"
}
if {[llength $::env(CORNERS)] != 1} {
    fail "CORNERS holds '$::env(CORNERS)', not the one corner of this session"
}
if {![file exists $::env(HOLD_SLACKS_DB)]} {
    fail "no database at $::env(HOLD_SLACKS_DB)"
}

# ----------------------------------------------------------------------------
# Liberty and database
# ----------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/hold_liberty.tcl
read_db $::env(HOLD_SLACKS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$parasitics in {global_route placement}} {
    set spef ""
} else {
    set spef $parasitics
    if {[file isdirectory $parasitics]} {
        set spef $parasitics/$corner.spef
    }
    if {![file exists $spef]} {
        fail "no SPEF at $spef"
    }
    # Sign-off writes '|' as the divider of a flat layout's SPEF, so that a
    # slash stays part of a name
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    if {$divider eq ""} {
        fail "SPEF $spef has no *DIVIDER line"
    }
}

proc load_parasitics {} {
    global parasitics spef divider
    if {$parasitics eq "global_route"} {
        if {![grt::have_routes]} {
            fail "$::env(HOLD_SLACKS_DB) holds no global routes"
        }
        estimate_parasitics -global_routing
    } elseif {$parasitics eq "placement"} {
        estimate_parasitics -placement
    } else {
        sta::set_path_divider $divider
        read_spef $spef
        sta::set_path_divider /
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# As in sign-off, the constraints are read on the parasitics, so that their
# reference pins are chosen on them. Their port loads hold only for
# parasitics loaded after them.
load_parasitics
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(PROJECT_ROOT)/constraints/ashtabula_$mode.sdc
set_propagated_clock [all_clocks]
load_parasitics

# The hold sessions' wider clock-path derate on the global route's wires
# (flow/hold_clock_derate.tcl), where HOLD_SLACKS_CLOCK_DERATE is given: a
# fraction, or "route" for the flow's ROUTE_HOLD_CLOCK_DERATE
if {[info exists ::env(HOLD_SLACKS_CLOCK_DERATE)] && $::env(HOLD_SLACKS_CLOCK_DERATE) ne ""} {
    set extra $::env(HOLD_SLACKS_CLOCK_DERATE)
    if {$extra eq "route"} {
        set extra $::env(ROUTE_HOLD_CLOCK_DERATE)
    }
    source $::env(PROJECT_ROOT)/flow/hold_clock_derate.tcl
    clock_derate_widen $extra
}

if {$spef ne ""} {
    utl::redirectStringBegin
    report_parasitic_annotation
    set annotation [utl::redirectStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "unparsed report_parasitic_annotation output: [lindex [split $annotation \n] 0]"
    }
    puts "HOLD-SLACKS: $unannotated drivers without parasitics in $spef"
}

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------
# Every referenced input of both constraint files has a minimum delay of 0
if {$reference eq "worst"} {
    source $::env(PROJECT_ROOT)/flow/hold_reference.tcl
    dict for {clock ports} [referenced_inputs] {
        retime_input_references $clock $ports 0
    }
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
proc endpoint_class {start endpoint} {
    global block
    if {[llength [get_ports -quiet $start]] == 1 && [string first / $start] < 0} {
        return input
    }
    if {[string first / $endpoint] < 0} {
        return output
    }
    set split [string last / $endpoint]
    set inst  [$block findInst [string range $endpoint 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        set pin [get_pins -quiet $endpoint]
        if {[llength $pin] != 1} {
            fail "endpoint $endpoint is neither a port nor a pin"
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
    }
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    if {[string range $endpoint [expr {$split + 1}] end] eq "SI" ||
        [string match scan_lockup_* [lindex [split [$inst getName] /] end]]} {
        return scan
    }
    return register
}

set below $::env(HOLD_SLACKS_BELOW)
set ends [find_timing_paths -path_delay min -group_path_count 10000000 \
              -endpoint_path_count 1 -slack_max $below -sort_by_slack]
if {[llength $ends] == 0} {
    fail "no hold endpoint under $below ps"
}

file mkdir $::env(HOLD_SLACKS_OUT)/$mode
set table $::env(HOLD_SLACKS_OUT)/$mode/$corner.tsv
set channel [open $table w]
puts $channel "# $::env(HOLD_SLACKS_DB), $mode, $corner, parasitics $parasitics, reference $reference"
puts $channel "endpoint\tclass\tslack_ps\tstart"
set counts [dict create]
foreach end $ends {
    set start    [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack    [get_property $end slack]
    set class    [endpoint_class $start $endpoint]
    dict incr counts $class
    puts $channel [format "%s\t%s\t%.2f\t%s" $endpoint $class $slack $start]
}
close $channel

puts [format "HOLD-SLACKS %s %s: %d endpoints under %s ps, worst %.1f ps (%s)" $mode $corner \
    [llength $ends] $below [get_property [lindex $ends 0] slack] \
    [join [lmap {class count} $counts {format "%s %d" $class $count}] ", "]]
puts "HOLD-SLACKS: written to $table"
