# ============================================================================
# constraints.tcl - stand-alone SDC of one mode on the routed netlist
# ============================================================================
#
# sta -no_init -exit scripts/handoff/constraints.tcl. Environment:
#   HANDOFF_MODE  func or shift
#   HANDOFF_SDC   the mode's constraints (default constraints/ashtabula_MODE.sdc)
# and HANDOFF_OUT as in common.tcl. Reads the hand-off netlist and SPEF of
# both corners, and writes the mode's hand-off SDC, plus the copy without
# drivers from which the timing models are written.

source [file join [file dirname [info script]] common.tcl]

set mode [handoff_env HANDOFF_MODE]
if {$mode ni $handoff_modes} {
    handoff_error "HANDOFF_MODE '$mode' is none of $handoff_modes"
}
set constraints [require_file [handoff_env HANDOFF_SDC $project_root/constraints/${design}_$mode.sdc] "constraints"]
file mkdir $handoff_work

# ----------------------------------------------------------------------------
# Netlist and parasitics of both corners
# ----------------------------------------------------------------------------
read_kit_libraries $handoff_corners
read_verilog [require_file [view_file netlist] "hand-off netlist"]
link_design $design
foreach corner $handoff_corners {
    read_spef -corner $corner [require_file [view_file spef "" $corner] "hand-off SPEF"]
}

# ----------------------------------------------------------------------------
# Constraints on the built trees
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, which
# the helper procedures measure only once the tree is marked as built. With
# both corners loaded they choose the register nearest the mean at both.
# Without an OpenROAD database they also count the nine SRAM clock pins
# among the registers, which sign-off's own sessions leave out of the mean.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
    set name [get_name $clock]
    set means [lmap corner $handoff_corners {
        format "%s %.1f ps" $corner [mean_clock_arrival $name $corner]
    }]
    puts "mean arrival of $name: [join $means {, }]"
}

# Sign-off chooses the reference register at each corner on its own, so
# the one register of the hand-off SDC is printed with its distance from
# the mean at both.
if {![array exists ::clock_arrival::chosen]} {
    handoff_error "the SDC set no port budget from a mean clock arrival"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    set pin $::clock_arrival::chosen($key)
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set offsets {}
    foreach corner $handoff_corners {
        set offset [expr {[sta::time_sta_ui [dict get $arrivals $clock $corner]] - [mean_clock_arrival $clock $corner]}]
        lappend offsets [format "%+.1f ps at %s" $offset $corner]
    }
    puts "budgets of $clock count from $label, [join $offsets {, }] from the mean"
}

# ----------------------------------------------------------------------------
# Stand-alone SDC
# ----------------------------------------------------------------------------
set written $handoff_work/${design}_$mode.written.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set text [read $handle]
close $handle

# Each SRAM view is read once a corner, so write_sdc repeats the derates on
# the macros, once for each copy of the library. The repeats are dropped.
set kept {}
set seen {}
foreach line [split $text "\n"] {
    if {[regexp {^set_timing_derate } $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
    }
    lappend kept $line
}
set text [join $kept "\n"]

set source_lines [regexp -all -inline -line {^\s*source\s.*$} $text]
if {[llength $source_lines] > 0} {
    handoff_error "write_sdc kept [llength $source_lines] source lines: [lindex $source_lines 0]"
}
if {[string first /opt/signoff $text] >= 0} {
    handoff_error "the written SDC still names /opt/signoff"
}

set header [list \
    "# ${design}_$mode.sdc: mode $mode of $design as signed off, standing alone" \
    "# Written by scripts/handoff/constraints.tcl from constraints/${design}_$mode.sdc," \
    "# read on the hand-off netlist with its parasitics at [join $handoff_corners { and }]" \
    "# and every clock propagated. Times are in ps and capacitances in fF, the" \
    "# units of the kit's Liberty. The port budgets count from the register whose" \
    "# clock arrival is nearest the mean at both corners (-reference_pin)." \
    ""]
set handle [open [view_file sdc $mode] w]
puts $handle [join $header "\n"]
puts -nonewline $handle $text
close $handle

# Timing models read the SDC without its drivers
# write_timing_model counts the driving cell of the clock port into every
# arc of the model, and the chip's own driver would add it a second time
# (run 10 at SS: 14 ps more clock-to-output on rpt_valid). The models are
# therefore written from this copy, which drops every set_driving_cell line
# and keeps the rest.
set model_lines {}
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    lappend model_lines $line
}
if {$dropped == 0} {
    handoff_error "the written SDC has no set_driving_cell line to drop"
}
set handle [open $handoff_work/${design}_${mode}_model.sdc w]
puts -nonewline $handle [join $model_lines "\n"]
close $handle

puts "HANDOFF PASS: [view_file sdc $mode] written, no source line; model copy without $dropped set_driving_cell lines"
