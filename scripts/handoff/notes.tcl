# ============================================================================
# notes.tcl - integration note beside the hand-off views
# ============================================================================
#
# tclsh scripts/handoff/notes.tcl. Environment:
#   HANDOFF_DB, HANDOFF_GDS          the routed database and stream
#   HANDOFF_SPEF_SS, HANDOFF_SPEF_FF sign-off's extraction of each corner
#   HANDOFF_COMMIT                   the checkout's commit, as make gives it
# and HANDOFF_OUT as in common.tcl. Writes README.txt into HANDOFF_OUT.

source [file join [file dirname [info script]] common.tcl]

proc size_text {file} {
    if {![file exists $file]} {
        handoff_error "view $file is missing"
    }
    set bytes [file size $file]
    if {$bytes >= 1048576} {
        return [format "%.1f MB" [expr {$bytes / 1048576.0}]]
    }
    return [format "%.1f kB" [expr {$bytes / 1024.0}]]
}

# Lines of a session log that match a pattern
proc log_lines {name pattern} {
    global handoff_out
    set file $handoff_out/logs/$name.log
    if {![file exists $file]} {
        handoff_error "log $file is missing"
    }
    set handle [open $file]
    set found [lsearch -all -inline -regexp [split [read $handle] "\n"] $pattern]
    close $handle
    return $found
}

set lines {}
proc line {{text ""}} {
    lappend ::lines $text
}

# ----------------------------------------------------------------------------
# Design and sources
# ----------------------------------------------------------------------------
line "Ashtabula hand-off views"
line "========================"
line
set size [lindex [log_lines readback_lef {^size }] 0]
if {![regexp {^size (\S+) by (\S+) um} $size -> width height]} {
    handoff_error "the abstract's read-back gave no size"
}
line "Ashtabula is one PRACH detector slice in ASAP7, a flat block of"
line "$width by $height um clocked at 1105.92 MHz on core_clk. These views"
line "were built by 'make handoff' on [clock format [clock seconds] -format {%Y-%m-%d %H:%M}] at commit [handoff_env HANDOFF_COMMIT unknown] from:"
line
line "  routed database      [handoff_env HANDOFF_DB]"
line "  stream               [handoff_env HANDOFF_GDS]"
line "  parasitics, SS       [handoff_env HANDOFF_SPEF_SS]"
line "  parasitics, FF       [handoff_env HANDOFF_SPEF_FF]"
line

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
line "1 Views"
line "-------"
line
line "The views are listed in the following table."
line
set rows [list \
    [view_file gds]          "layout, the flow's 6_final.gds under the block's name" \
    [view_file lef]          "abstract: signal pins, VDD and VSS on the M8 and M9 straps, M1 to M7 obstructed" \
    [view_file netlist]      "netlist without fill, decap and tap cells" \
    [view_file spef "" SS]   "parasitics at SS, sign-off's extraction" \
    [view_file spef "" FF]   "parasitics at FF, sign-off's extraction" \
    [view_file sdc func]     "constraints of the func mode, standing alone" \
    [view_file sdc shift]    "constraints of the shift mode, standing alone"]
foreach mode $handoff_modes {
    foreach corner $handoff_corners {
        lappend rows [view_file liberty $mode $corner] "timing model, mode $mode, corner $corner"
    }
}
lappend rows $handoff_out/port_timing.txt "port timing per mode and corner, read from the models"
line [format "  %-26s %9s  %s" File Size Content]
foreach {file content} $rows {
    line [format "  %-26s %9s  %s" [file tail $file] [size_text $file] $content]
}
line

# ----------------------------------------------------------------------------
# Integration notes
# ----------------------------------------------------------------------------
line "2 Notes for integration"
line "-----------------------"
line
line "The SRAM macros (fakeram_256x128 and fakeram7_128x64) have a typical"
line "view only, which the SS and FF models inherit. Every path that starts"
line "or ends at a macro is therefore an estimate at both corners, and each"
line "Liberty file says so in its header."
line
line "The flow reads no TT corner, so no TT model is given. The kit's"
line "extraction rules have one corner, so the SS and FF SPEF files hold the"
line "same parasitics. They are sign-off's own extraction, which sets the via"
line "resistances that the technology LEF lacks, rewritten from the '|'"
line "divider to '/' with each slash inside a flat name escaped, so that they"
line "name the nets exactly as the netlist does."
line
line "The models were written from the stand-alone SDC without its"
line "set_driving_cell lines, so no arc holds the delay of an input driver."
line "They hold no derate and no clock uncertainty: apply the SDC's 5%"
line "derates (10% on the SRAM macros) at the chip level. Clock-to-output is"
line "the late figure of each corner, so hold at a receiving register is"
line "judged with flat timing on the netlist and SPEF. Clock insertion is"
line "given on each clock pin as min_clock_tree_path and max_clock_tree_path."
line "In the shift models one test clock drives all six clock pins, and each"
line "pin is given the earliest and latest arrival of that clock over the"
line "whole block."
line
line "The SDC files are in ps and fF. Their port budgets count from the"
line "register whose clock arrival is nearest the mean at both corners, named"
line "by -reference_pin, where sign-off chooses one register at each corner."
line "The registers, with their arrival less the mean, are:"
line
foreach mode $handoff_modes {
    foreach text [log_lines constraints_$mode {^budgets of }] {
        regexp {^budgets of (\S+) count from (\S+), (.*) from the mean$} $text -> clock pin offsets
        line "  $mode, $clock: $pin"
        line "      $offsets"
    }
}
line
line "OpenSTA holds an ICG with ENA or SE tied to 1 as passing no rising"
line "edge, unless the kit's sequential Liberty loses the condition of the"
line "ICG's falling arc, as sign-off's copy does. The shift mode ties scan_en"
line "to 1, so read it with such a copy."
line
set layers [lmap text [log_lines readback_lef {^signal pins on }] {
    regsub {^signal pins on (\S+): (\d+)} $text {\2 on \1}
}]
line "The abstract has its signal pins at the block's edge"
line "([join $layers {, }]), and VDD and VSS on every M8 and M9 strap of the"
line "block's mesh. M1 to M7 are obstructed over the block, and M8 and M9 are"
line "free between the straps."
line

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
line "3 Read-back"
line "-----------"
line
line "Each view was read once by the tool of integration: OpenROAD read the"
line "abstract with the kit's technology LEF, OpenSTA read each model, and"
line "OpenSTA read the netlist with the kit's Liberty, the SPEF of each corner"
line "and each mode's SDC. The verdicts were:"
line
set sessions [list readback_lef]
foreach kind {readback_liberty readback} {
    foreach mode $handoff_modes {
        foreach corner $handoff_corners {
            lappend sessions ${kind}_${mode}_$corner
        }
    }
}
foreach name $sessions {
    foreach text [log_lines $name {^(READBACK|FAIL  |worst |unannotated )}] {
        line "  [format %-26s $name] $text"
    }
}
line
line "The slack figures are OpenSTA's on the hand-off views, given for"
line "comparison with the sign-off run, and judge nothing. A driver without"
line "a load has no net to extract, so it is listed as unannotated and does"
line "not fail the read-back."
line
line "Run time and peak memory of each session are in sessions.txt, and each"
line "session's log is in logs/."

set handle [open $handoff_out/README.txt w]
puts $handle [join $lines "\n"]
close $handle
puts "HANDOFF PASS: $handoff_out/README.txt written"
