# ============================================================================
# readback_liberty.tcl - timing model read by OpenSTA
# ============================================================================
#
# sta -no_init -exit scripts/handoff/readback_liberty.tcl. Environment:
#   HANDOFF_MODE     func or shift
#   HANDOFF_CORNER   SS or FF
#   HANDOFF_NETLIST  netlist whose ports the model must carry (default the
#                    hand-off netlist)
# and HANDOFF_OUT as in common.tcl. Exits 1 on any message of the reader, a
# missing caveat, or ports that differ from the netlist's.
#
# Each model is read in a session of its own: OpenSTA takes a second library
# with the same cell as another corner of the first, and warns of every arc
# in which the two differ.

source [file join [file dirname [info script]] common.tcl]

set mode [handoff_env HANDOFF_MODE]
set corner [handoff_env HANDOFF_CORNER]
if {$mode ni $handoff_modes || $corner ni $handoff_corners} {
    handoff_error "HANDOFF_MODE '$mode' and HANDOFF_CORNER '$corner' must be one of $handoff_modes and $handoff_corners"
}
set ports [netlist_ports [handoff_env HANDOFF_NETLIST [view_file netlist]]]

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

set file [require_file [view_file liberty $mode $corner] "timing model"]
set library_name ${design}_${mode}_$corner
set label [file tail $file]

sta::redirect_string_begin
read_liberty $file
set messages [message_lines [sta::redirect_string_end]]
foreach line $messages {
    puts "reader: $line"
}
judge [expr {[llength $messages] == 0}] "$label read without a warning or error"

set library [sta::find_liberty $library_name]
if {$library eq "NULL"} {
    handoff_error "$label defines no library $library_name"
}
set cell [$library find_liberty_cell $design]
if {$cell eq "NULL"} {
    handoff_error "$label defines no cell $design"
}

# Ports bit by bit
set pins {}
foreach pin [get_lib_pins $library_name/$design/*] {
    if {[$pin is_bus]} continue
    dict set pins [$pin name] [get_property $pin direction]
}
set differing {}
dict for {name direction} $ports {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $direction} {
        lappend differing $name
    }
}
foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
        lappend differing $name
    }
}
judge [expr {[llength $differing] == 0}] "$label has the netlist's [dict size $ports] ports (differing: [llength $differing] [lrange $differing 0 4])"

# Arcs by kind and the caveat
set handle [open $file]
set text [read $handle]
close $handle
set counts {}
foreach type [regexp -all -inline -line {timing_type\s*:\s*\w+} $text] {
    dict incr counts [lindex $type end]
}
puts "$label arcs: [join [lmap {type count} $counts { list $type $count }] {, }]"
judge [expr {[dict exists $counts setup_rising] && [dict exists $counts rising_edge]}] "$label has setup and clock-to-output arcs"
judge [expr {[regexp {typical view only} $text]}] "$label carries the typical-only SRAM caveat"

if {$failures > 0} {
    puts "READBACK FAIL: $failures checks of [file tail $file] failed"
    exit 1
}
puts "READBACK PASS: [file tail $file]"
