# ============================================================================
# spef_divider.tcl - sign-off SPEF in the netlist's own names
# ============================================================================
#
# tclsh scripts/handoff/spef_divider.tcl SIGNOFF_SPEF HANDOFF_SPEF
#
# Sign-off writes the flat layout's SPEF with '|' as its divider, so that a
# slash stays part of a name (correlator/_00951_ is one net). A reader of the
# hand-off netlist sees those names as escaped Verilog identifiers, and
# OpenSTA does not escape the slash when it maps a '|' SPEF onto them. The
# copy therefore takes the usual '/' divider and escapes each slash inside a
# name. Values and nodes are unchanged.

source [file join [file dirname [info script]] common.tcl]

if {[llength $argv] != 2} {
    handoff_error "usage: spef_divider.tcl SIGNOFF_SPEF HANDOFF_SPEF"
}
lassign $argv source target
require_file $source "sign-off SPEF"

set handle [open $source]
fconfigure $handle -translation binary
set text [read $handle]
close $handle

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------
set body_start [string first "\n*NAME_MAP" $text]
if {$body_start < 0} {
    set body_start [string first "\n*PORTS" $text]
}
if {$body_start < 0} {
    handoff_error "$source has neither *NAME_MAP nor *PORTS"
}
set header [string range $text 0 $body_start]
set body [string range $text [expr {$body_start + 1}] end]
unset text

if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> spef_design] || $spef_design ne $design} {
    handoff_error "$source is not a SPEF of $design"
}
if {![regexp -line {^\*DIVIDER\s+(\S)\s*$} $header -> divider]} {
    handoff_error "$source has no *DIVIDER line"
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
switch -- $divider {
    "|" {
        if {[string first "\\/" $body] >= 0} {
            handoff_error "$source already escapes a slash under the '|' divider"
        }
        regsub -line {^\*DIVIDER\s+\|\s*$} $header {*DIVIDER /} header
        set body [string map [list / \\/ | /] $body]
    }
    "/" {
    }
    default {
        handoff_error "$source has the divider '$divider', which this copy does not handle"
    }
}

set handle [open $target.new w]
fconfigure $handle -translation binary
puts -nonewline $handle $header
puts -nonewline $handle $body
close $handle
file rename -force $target.new $target

set nets [regexp -all -line {^\*D_NET } $body]
puts "HANDOFF PASS: $target written from $source, divider '$divider' to '/', $nets nets"
