# ============================================================================
# readback_timing.tcl - netlist, SPEF and SDC read by OpenSTA
# ============================================================================
#
# sta -no_init -exit scripts/handoff/readback_timing.tcl. Environment:
#   HANDOFF_MODE     func or shift
#   HANDOFF_CORNER   SS or FF
#   HANDOFF_SDC      SDC to read (default the mode's hand-off SDC)
# and HANDOFF_OUT as in common.tcl. Reads the hand-off netlist with the kit's
# Liberty and the SPEF of the corner, then the stand-alone SDC. Exits 1 on a
# source line in the SDC, any message of the readers, or a loaded net that
# the SPEF misses.

source [file join [file dirname [info script]] common.tcl]

set mode [handoff_env HANDOFF_MODE]
set corner [handoff_env HANDOFF_CORNER]
if {$mode ni $handoff_modes || $corner ni $handoff_corners} {
    handoff_error "HANDOFF_MODE '$mode' and HANDOFF_CORNER '$corner' must be one of $handoff_modes and $handoff_corners"
}
set constraints [require_file [handoff_env HANDOFF_SDC [view_file sdc $mode]] "hand-off SDC"]
set netlist [require_file [view_file netlist] "hand-off netlist"]
set spef [require_file [view_file spef "" $corner] "hand-off SPEF"]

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

proc finish {} {
    global failures mode corner
    if {$failures > 0} {
        puts "READBACK FAIL: $failures checks of $mode at $corner failed"
        exit 1
    }
    puts "READBACK PASS: netlist, $corner SPEF and $mode SDC"
}

# ----------------------------------------------------------------------------
# The SDC stands alone
# ----------------------------------------------------------------------------
set handle [open $constraints]
set sdc_text [read $handle]
close $handle
set outside [regexp -all -inline -line {^\s*source\s.*$} $sdc_text]
judge [expr {[llength $outside] == 0}] "[file tail $constraints] sources no file ([llength $outside] source lines [lrange $outside 0 0])"
if {[llength $outside] > 0} {
    finish
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
sta::redirect_string_begin
read_kit_libraries [list $corner]
read_verilog $netlist
link_design $design
read_spef $spef
set messages [message_lines [sta::redirect_string_end]]
foreach line [lrange $messages 0 19] {
    puts "reader: $line"
}
judge [expr {[llength $messages] == 0}] "netlist and [file tail $spef] read without a warning or error ([llength $messages] messages)"

# A driver without any load (a dummy load cell that the tree builder left, a
# port that nothing reads) has no net to extract and is only listed. Any
# other unannotated driver fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> listed]} {
    handoff_error "unparsed report_parasitic_annotation line: [lindex $annotation 0]"
}
set unloaded {}
set unannotated {}
set partial 0
foreach line [lrange $annotation 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $name -> partial]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
        set net [get_nets -quiet $name]
    } else {
        handoff_error "unknown driver $name in report_parasitic_annotation"
    }
    if {[llength $net] == 1 && $net ne "NULL"
        && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend unannotated $name
    } else {
        lappend unloaded $name
    }
}
set kinds {}
foreach name $unloaded {
    regsub -all {\d+} $name N kind
    dict incr kinds $kind
}
puts "unannotated drivers: $listed, of which without a load: [llength $unloaded] ([join [lmap {kind count} $kinds { list $count $kind }] {, }])"
judge [expr {[llength $unannotated] == 0}] "every loaded net is annotated ([llength $unannotated] are not [lrange $unannotated 0 4])"
judge [expr {$partial == 0}] "no net is partly annotated ($partial are)"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
sta::redirect_string_begin
read_sdc $constraints
set messages [message_lines [sta::redirect_string_end]]
foreach line [lrange $messages 0 19] {
    puts "reader: $line"
}
judge [expr {[llength $messages] == 0}] "[file tail $constraints] read without a warning or error ([llength $messages] messages)"

sta::redirect_string_begin
check_setup -verbose
set setup_text [string trim [sta::redirect_string_end]]
if {$setup_text ne ""} {
    puts $setup_text
}
judge [expr {$setup_text eq ""}] "check_setup finds no unclocked register, unconstrained endpoint or loop"

# Figures for comparison with the sign-off run, in ps
foreach side {max min} name {setup hold} {
    puts [format "worst %-5s slack %8.1f ps, total negative %9.1f ps" $name \
        [worst_slack -$side] [total_negative_slack -$side]]
}

finish
