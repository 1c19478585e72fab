# ============================================================================
# timing_model.tcl - Liberty timing model of one mode and corner
# ============================================================================
#
# sta -no_init -exit scripts/handoff/timing_model.tcl. Environment:
#   HANDOFF_MODE    func or shift
#   HANDOFF_CORNER  SS or FF
# and HANDOFF_OUT as in common.tcl.
#
# Each model is written in a session that loads its corner alone. With
# several corners loaded, the fast model took the slow clock-to-output,
# which hides hold misses at the chip level.

source [file join [file dirname [info script]] common.tcl]

set mode [handoff_env HANDOFF_MODE]
set corner [handoff_env HANDOFF_CORNER]
if {$mode ni $handoff_modes || $corner ni $handoff_corners} {
    handoff_error "HANDOFF_MODE '$mode' and HANDOFF_CORNER '$corner' must be one of $handoff_modes and $handoff_corners"
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints of one corner
# ----------------------------------------------------------------------------
read_kit_libraries [list $corner]
read_verilog [require_file [view_file netlist] "hand-off netlist"]
link_design $design
read_spef [require_file [view_file spef "" $corner] "hand-off SPEF"]

# The stand-alone SDC without its set_driving_cell lines, which
# write_timing_model would count into every arc (constraints.tcl)
read_sdc [require_file $handoff_work/${design}_${mode}_model.sdc "model SDC of $mode"]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
set library_name ${design}_${mode}_$corner
set raw $handoff_work/$library_name.raw.lib
write_timing_model -library_name $library_name -cell_name $design $raw

set handle [open $raw]
set text [read $handle]
close $handle

regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
regexp -line {^\s*nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
if {![info exists voltage] || ![info exists temperature]} {
    handoff_error "the model has no nominal voltage or temperature"
}

# Caveats in the header comment and the library's comment attribute
set caveat "The SRAM macros [join $sram_cells { and }] have a typical view only, which this model inherits: paths through them are estimates."
set header [list \
    "/*" \
    " * $library_name.lib: timing model of $design, mode $mode, corner $corner" \
    " * ([format %g $voltage] V, [format %g $temperature] C), written by OpenSTA write_timing_model" \
    " * on the routed netlist with the sign-off extraction of this corner and" \
    " * propagated clocks (scripts/handoff/timing_model.tcl)." \
    " *" \
    " * The SRAM macros [join $sram_cells { and }] have a typical" \
    " * view only, which this model inherits: paths through them are" \
    " * estimates." \
    " *" \
    " * The inputs had no driving cell when the model was written, so the" \
    " * arcs hold no driver delay. The SDC's derates (5% on cells and nets," \
    " * 10% on the SRAM macros) and clock uncertainty are not in the model." \
    " * Clock-to-output is the late figure at this corner. Times are in ps and" \
    " * capacitances in fF." \
    " */" \
    ""]
if {[regsub -line {^(\s*comment\s*:\s*)"[^"]*"\s*;} $text "\\1\"$caveat\";" text] != 1} {
    handoff_error "the model has no library comment attribute to fill"
}

set target [view_file liberty $mode $corner]
set handle [open $target w]
puts $handle [join $header "\n"]
puts -nonewline $handle $text
close $handle

set counts {}
foreach type [regexp -all -inline -line {timing_type\s*:\s*\w+} $text] {
    dict incr counts [lindex $type end]
}
dict for {type count} $counts {
    puts [format "arcs %-22s %4d" $type $count]
}
puts "HANDOFF PASS: $target written"
