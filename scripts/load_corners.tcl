# ============================================================================
# load_corners.tcl - database, both corners, constraints and parasitics
# ============================================================================
#
# Sourced by the clock report, the clock slew check and the Gray-bus table.
# Environment:
#   CHECK_DB            routed or clock-tree database (required)
#   CHECK_SDC           constraints (default constraints/ashtabula_func.sdc)
#   CHECK_SPEF_SLOW     SPEF of each corner; both empty: parasitics estimated
#   CHECK_SPEF_FAST     from placement with the kit's wire RC, clocks on M5
#   CHECK_REQUIRE_SPEF  1: fail without a SPEF of each corner
#   CHECK_WORK          folder for the mended Liberty copies
#   CHECK_DEMO          set by a -demo target: the script spoils its input
# SLOW_LIB_FILES and FAST_LIB_FILES, as the flow sets them, replace the
# kit's Liberty lists below.

proc check_error {message} {
    puts "CHECK FAIL: $message"
    exit 1
}

proc check_env {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set project_root [file normalize [file join [file dirname [info script]] ..]]
set flow_home    [check_env FLOW_HOME /opt/orfs/flow]
set library_dir  $flow_home/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Liberty of each corner
# ----------------------------------------------------------------------------
proc kit_libraries {process} {
    global library_dir
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files $library_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        lappend files $library_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        lappend files $library_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        lappend files $library_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        lappend files $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }

    # The macros have a typical view only
    lappend files $library_dir/fakeram_256x128.lib $library_dir/fakeram7_128x64.lib
    return $files
}

set corner_libraries [dict create \
    slow [check_env SLOW_LIB_FILES [kit_libraries SS]] \
    fast [check_env FAST_LIB_FILES [kit_libraries FF]]]

set check_work [file normalize [check_env CHECK_WORK $project_root/build/checks]]
set check_demo  [check_env CHECK_DEMO]

# An ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA,
# because the condition of its falling-only arc disables the default arc.
# Sign-off reads the kit's sequential Liberty without that condition, and so
# does this copy, so that gated registers keep their clock in shift mode.
proc timer_view {file} {
    global check_work
    if {[file extension $file] ne ".lib"} {
        return $file
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1} mended] == 0} {
        return $file
    }
    file mkdir $check_work/liberty
    set copy $check_work/liberty/[file tail $file]
    set handle [open $copy w]
    puts -nonewline $handle $mended
    close $handle
    return $copy
}

define_corners slow fast
dict for {corner files} $corner_libraries {
    foreach file $files {
        if {![file exists $file]} {
            check_error "Liberty file $file not found"
        }
        read_liberty -corner $corner [timer_view $file]
    }
}

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------
set database [check_env CHECK_DB]
if {$database eq "" || ![file exists $database]} {
    check_error "database '$database' not found"
}
read_db $database

set constraints [check_env CHECK_SDC $project_root/constraints/ashtabula_func.sdc]
if {![file exists $constraints]} {
    check_error "constraints $constraints not found"
}

# Transition limits on clock paths, as the SDC sets them. A limit on a
# clock without -data_path, or on the design or a port, holds on the clock
# tree as well.
set clock_transition_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_transition_limits
    set flags [lsearch -all -inline -glob $args -*]
    set values [lsearch -all -inline -not -glob $args -*]
    uplevel 1 [list sdc_set_max_transition {*}$args]
    if {"-data_path" in $flags && "-clock_path" ni $flags} {
        return
    }
    sta::parse_clk_cell_port_args [lindex $values 1] clocks cells ports
    foreach clock $clocks {
        lappend clock_transition_limits [list clock [get_name $clock] [lindex $values 0]]
    }
    if {[llength $cells] > 0} {
        lappend clock_transition_limits [list design "" [lindex $values 0]]
    }
    foreach port $ports {
        lappend clock_transition_limits [list port [get_name $port] [lindex $values 0]]
    }
}

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# A -demo target spoils the database here, ahead of the parasitics
if {$check_demo ne ""} {
    if {[info procs demo_spoil] eq ""} {
        check_error "CHECK_DEMO=$check_demo, and this check has no demonstration"
    }
    demo_spoil $check_demo
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set spef_slow [check_env CHECK_SPEF_SLOW]
set spef_fast [check_env CHECK_SPEF_FAST]
if {$spef_slow eq "" && $spef_fast eq ""} {
    if {[check_env CHECK_REQUIRE_SPEF 0] && $check_demo eq ""} {
        check_error "no SPEF given, and this run needs extracted parasitics"
    }
    source $flow_home/platforms/asap7/setRC.tcl

    # Clock wires on M5, as the tree stage estimates them
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires on M5"
} else {
    foreach {corner file} [list slow $spef_slow fast $spef_fast] {
        if {$file eq "" || ![file exists $file]} {
            check_error "SPEF '$file' of the $corner corner not found"
        }
        # Sign-off writes a flat layout's SPEF with '|' as its divider, so that
        # a slash stays part of a name. The reader takes the same divider.
        set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
        if {$divider eq ""} {
            check_error "SPEF $file has no *DIVIDER line"
        }
        sta::set_path_divider $divider
        read_spef -corner $corner $file
        sta::set_path_divider /
    }
    set parasitics "extracted ($spef_slow, $spef_fast)"

    # A net that the SPEF misses would be timed without its wire. Drivers
    # without loads (unused macro outputs, dummy clock loads) do not count.
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [split [utl::redirectStringEnd] "\n"]
    if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> listed]} {
        check_error "unparsed report_parasitic_annotation output: [lindex $annotation 0]"
    }
    set unannotated {}
    foreach line [lrange $annotation 1 end] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found \d+ partially unannotated drivers\.$} $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            set net [sta::Pin_net $pin]
        } elseif {[llength [get_ports -quiet $name]] == 1} {
            set net [get_nets -quiet $name]
        } else {
            check_error "unknown driver $name in report_parasitic_annotation"
        }
        if {$net eq "NULL" || [llength $net] == 0} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated] > 0} {
        check_error "[llength $unannotated] loaded nets have no parasitics in the SPEF, the first [lrange $unannotated 0 4]"
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# report_arrival gives, for each clock edge that reaches a pin, the early and
# late arrival of its rise and fall. The figure used here is the midpoint of
# early and late, so that the 5% derates cancel.
proc arrivals {pin corner} {
    utl::redirectStringBegin
    report_arrival -scene $corner -digits 3 $pin
    set output [utl::redirectStringEnd]
    set found {}
    foreach line [split $output "\n"] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge rise_early rise_late fall_early fall_late]} {
            check_error "unparsed report_arrival line for [get_full_name $pin]: $line"
        }
        dict set found $clock $edge [list $rise_early $rise_late $fall_early $fall_late]
    }
    return $found
}
