# ============================================================================
# common.tcl - inputs, kit views and ports of the hand-off sessions
# ============================================================================
#
# Sourced by every hand-off script, in openroad, sta or tclsh. Environment:
#   HANDOFF_OUT   folder of the views (default build/handoff)
#   FLOW_HOME     OpenROAD-flow-scripts (default /opt/orfs/flow)

proc handoff_error {message} {
    puts "HANDOFF FAIL: $message"
    exit 1
}

proc handoff_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc require_file {file what} {
    if {$file eq "" || ![file isfile $file]} {
        handoff_error "$what '$file' not found"
    }
    return $file
}

set design       ashtabula
set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set flow_home    [handoff_env FLOW_HOME /opt/orfs/flow]
set handoff_out  [file normalize [handoff_env HANDOFF_OUT $project_root/build/handoff]]
set handoff_work $handoff_out/work
set library_dir  $flow_home/platforms/asap7/lib/NLDM
set sram_cells   {fakeram_256x128 fakeram7_128x64}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
proc view_file {kind {mode ""} {corner ""}} {
    global design handoff_out
    switch -- $kind {
        gds     { return $handoff_out/$design.gds }
        lef     { return $handoff_out/$design.lef }
        netlist { return $handoff_out/$design.v }
        spef    { return $handoff_out/${design}_$corner.spef }
        sdc     { return $handoff_out/${design}_$mode.sdc }
        liberty { return $handoff_out/${design}_${mode}_$corner.lib }
    }
    handoff_error "unknown view $kind"
}

set handoff_modes   {func shift}
set handoff_corners {SS FF}

# ----------------------------------------------------------------------------
# Kit Liberty of one corner
# ----------------------------------------------------------------------------
# An ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA,
# because the condition of its falling-only arc disables the default arc.
# Sign-off reads the kit's sequential Liberty without that condition, and so
# do the hand-off sessions, so that gated registers keep their clock in the
# shift mode.
proc timer_view {file} {
    global handoff_work
    if {[file extension $file] ne ".lib"} {
        return $file
    }
    set copy $handoff_work/liberty/[file tail $file]
    if {[file exists $copy] && [file mtime $copy] >= [file mtime $file]} {
        return $copy
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1} mended] == 0} {
        return $file
    }
    file mkdir $handoff_work/liberty
    set handle [open $copy.new w]
    puts -nonewline $handle $mended
    close $handle
    file rename -force $copy.new $copy
    return $copy
}

# Standard cells of one corner (SS or FF), mended where needed
proc kit_cell_libraries {corner} {
    global library_dir
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return [lmap file $files { timer_view [require_file $file "kit Liberty"] }]
}

# The macros have a typical view only, read at every corner
proc kit_sram_libraries {} {
    global library_dir sram_cells
    return [lmap cell $sram_cells { require_file $library_dir/$cell.lib "SRAM Liberty" }]
}

# Standard cells first, so that the session's units are the kit's ps and fF
proc read_kit_libraries {corners} {
    suppress_msg 1212
    if {[llength $corners] == 1} {
        foreach file [kit_cell_libraries [lindex $corners 0]] {
            read_liberty $file
        }
    } else {
        # The SS and FF views of a few XOR and half-adder cells differ in
        # their arcs (1111), and each SRAM view is read once a corner (1140)
        suppress_msg 1111 1140
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [kit_cell_libraries $corner] {
                read_liberty -corner $corner $file
            }
        }
    }
    foreach file [kit_sram_libraries] {
        if {[llength $corners] == 1} {
            read_liberty $file
        } else {
            foreach corner $corners {
                read_liberty -corner $corner $file
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Ports of the hand-off netlist
# ----------------------------------------------------------------------------
# {name direction} for every port bit, from the declarations of the netlist's
# only module, which write_verilog puts ahead of its wires
proc netlist_ports {file} {
    set handle [open [require_file $file "netlist"]]
    set ports {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(wire|assign)\s} $line]} break
        if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction high low name]} {
            continue
        }
        if {$high eq ""} {
            dict set ports $name $direction
            continue
        }
        set step [expr {$high >= $low ? -1 : 1}]
        for {set bit $high} {$bit != $low + $step} {incr bit $step} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
    close $handle
    if {[dict size $ports] == 0} {
        handoff_error "no port declarations found in $file"
    }
    return $ports
}

# ----------------------------------------------------------------------------
# Tool messages
# ----------------------------------------------------------------------------
# Warning and error lines of captured tool output, less the ones listed
proc message_lines {text {allowed {}}} {
    set found {}
    foreach line [split $text "\n"] {
        if {![regexp -nocase {^\s*(\[)?(warning|error)} $line]} continue
        set listed 0
        foreach pattern $allowed {
            if {[regexp -- $pattern $line]} {
                set listed 1
                break
            }
        }
        if {!$listed} {
            lappend found $line
        }
    }
    return $found
}
