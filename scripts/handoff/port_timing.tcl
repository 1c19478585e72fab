# ============================================================================
# port_timing.tcl - port timing table from the Liberty views
# ============================================================================
#
# tclsh scripts/handoff/port_timing.tcl, with HANDOFF_OUT as in common.tcl.
# Reads the timing model of each mode and corner, never the database, and
# writes port_timing.txt beside them. Exits 1 on a model it cannot parse or
# a port group without the arcs that it must have.

source [file join [file dirname [info script]] common.tcl]

# Clock-to-output is read at the load that every output drives
set output_load 5.0

# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
# A group is {name arguments attributes children}: attributes is a dict of
# simple and complex attributes, children a list of groups.
proc liberty_tokens {text} {
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {\\\n} $text " " text
    return [regexp -all -inline {"[^"]*"|[{}();:,]|[^\s{}();:,"]+} $text]
}

proc liberty_group {tokens at_name} {
    upvar 1 $at_name at
    set name [lindex $tokens $at]
    incr at
    set arguments [liberty_arguments $tokens at]
    if {[lindex $tokens $at] ne "\{"} {
        error "group $name has no body at token $at"
    }
    incr at
    set attributes {}
    set children {}
    while {[set token [lindex $tokens $at]] ne "\}"} {
        if {$token eq ""} {
            error "group $name is not closed"
        }
        set next [lindex $tokens [expr {$at + 1}]]
        if {$next eq ":"} {
            set value [string trim [lindex $tokens [expr {$at + 2}]] "\""]
            dict set attributes $token $value
            incr at 3
            if {[lindex $tokens $at] eq ";"} {
                incr at
            }
        } elseif {$next eq "("} {
            set start $at
            incr at
            set values [liberty_arguments $tokens at]
            if {[lindex $tokens $at] eq "\{"} {
                set at $start
                lappend children [liberty_group $tokens at]
            } else {
                dict set attributes $token $values
                if {[lindex $tokens $at] eq ";"} {
                    incr at
                }
            }
        } else {
            error "unexpected token '$token' in group $name"
        }
    }
    incr at
    return [list $name $arguments $attributes $children]
}

proc liberty_arguments {tokens at_name} {
    upvar 1 $at_name at
    if {[lindex $tokens $at] ne "("} {
        error "expected ( at token $at"
    }
    incr at
    set values {}
    while {[set token [lindex $tokens $at]] ne ")"} {
        if {$token ne ","} {
            lappend values [string trim $token "\""]
        }
        incr at
    }
    incr at
    return $values
}

proc children {group name} {
    return [lsearch -all -inline -index 0 [lindex $group 3] $name]
}

proc numbers {text} {
    return [lmap value [split $text ", "] { if {$value eq ""} continue; set value }]
}

# The table's value at one load, linear between its points
proc at_load {table load} {
    set attributes [lindex $table 2]
    set values [numbers [lindex [dict get $attributes values] 0]]
    if {![dict exists $attributes index_1]} {
        return [lindex $values 0]
    }
    set loads [numbers [lindex [dict get $attributes index_1] 0]]
    set last [expr {[llength $loads] - 1}]
    for {set i 0} {$i < $last - 1 && [lindex $loads [expr {$i + 1}]] < $load} {incr i} {}
    lassign [lrange $loads $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# {pin {kind {related values}}}, where kind is setup, hold, output, or
# early and late insertion, each value the worse of rise and fall
proc model_arcs {file} {
    global design
    set handle [open $file]
    set tokens [liberty_tokens [read $handle]]
    close $handle
    set at 0
    set library [liberty_group $tokens at]
    set cells [lsearch -all -inline -index 1 [children $library cell] $design]
    if {[llength $cells] != 1} {
        error "$file has no cell $design"
    }
    set pins [children [lindex $cells 0] pin]
    foreach bus [children [lindex $cells 0] bus] {
        lappend pins {*}[children $bus pin]
    }
    set found {}
    foreach pin $pins {
        set name [lindex $pin 1 0]
        foreach timing [children $pin timing] {
            set attributes [lindex $timing 2]
            set type [dict get $attributes timing_type]
            set related [expr {[dict exists $attributes related_pin] ? [dict get $attributes related_pin] : $name}]
            set values {}
            switch -- $type {
                setup_rising - setup_falling {
                    set kind setup
                    set tables [concat [children $timing rise_constraint] [children $timing fall_constraint]]
                }
                hold_rising - hold_falling {
                    set kind hold
                    set tables [concat [children $timing rise_constraint] [children $timing fall_constraint]]
                }
                rising_edge - falling_edge {
                    set kind output
                    set tables [concat [children $timing cell_rise] [children $timing cell_fall]]
                }
                min_clock_tree_path {
                    set kind early
                    set tables [children $timing cell_rise]
                }
                max_clock_tree_path {
                    set kind late
                    set tables [children $timing cell_rise]
                }
                default {
                    continue
                }
            }
            foreach table $tables {
                lappend values [at_load $table $::output_load]
            }
            if {[llength $values] == 0} {
                error "$file: $name has a $type arc without a table"
            }
            if {[dict exists $found $name $kind $related]} {
                lappend values [dict get $found $name $kind $related]
            }
            dict set found $name $kind $related [tcl::mathfunc::max {*}$values]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# Groups by port name, the bit index left out
set groups {
    "lane0 data, ctrl"    {lane0_data lane0_ctrl}
    "lane1 data, ctrl"    {lane1_data lane1_ctrl}
    "lane2 data, ctrl"    {lane2_data lane2_ctrl}
    "lane3 data, ctrl"    {lane3_data lane3_ctrl}
    "frame_pulse"         {frame_pulse}
    "rpt_ready"           {rpt_ready}
    "rpt_data, rpt_valid" {rpt_data rpt_valid}
    "apb inputs"          {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata}
    "apb outputs"         {apb_prdata apb_pready apb_pslverr}
    "scan_en, scan_in"    {scan_en scan_in}
    "scan_out"            {scan_out}
    "resets"              {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n apb_rst_n}
}
set clock_ports {core_clk lane0_clk lane1_clk lane2_clk lane3_clk apb_clk}

proc group_members {arcs names} {
    set members {}
    foreach pin [dict keys $arcs] {
        if {[regsub {\[\d+\]$} $pin {}] in $names} {
            lappend members $pin
        }
    }
    return $members
}

# Worst value of one kind over the members and their related clocks,
# with the clocks it relates to
proc worst {arcs members kind} {
    set values {}
    set clocks {}
    foreach name $members {
        if {![dict exists $arcs $name $kind]} continue
        dict for {related value} [dict get $arcs $name $kind] {
            lappend values $value
            lappend clocks $related
        }
    }
    if {[llength $values] == 0} {
        return {}
    }
    set clocks [lsort -unique $clocks]
    set label [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : "[llength $clocks] clock pins"}]
    return [list [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] $label]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set lines {}
lappend lines "Port timing of $design from its Liberty views, in ps. Setup and hold are"
lappend lines "the requirements at the input pin against the clock pin named (the worst"
lappend lines "bit of the group), clock-to-output is read at $output_load fF (the longest and"
lappend lines "the shortest bit of the group, both from the model's late arc). Negative"
lappend lines "setup lets data arrive after the clock edge at the pin."
lappend lines ""
set rule [string repeat - 100]
set missing {}
foreach mode $handoff_modes {
    foreach corner $handoff_corners {
        set file [require_file [view_file liberty $mode $corner] "timing model"]
        if {[catch {model_arcs $file} arcs]} {
            handoff_error "cannot read $file: $arcs"
        }
        lappend lines "Mode $mode, corner $corner ([file tail $file])"
        lappend lines $rule
        lappend lines [format "%-21s %-14s %9s %9s %-14s %9s %9s" \
            group "input clock" setup hold "output clock" "c-to-q max" "c-to-q min"]
        lappend lines $rule
        foreach {label names} $groups {
            set members [group_members $arcs $names]
            if {[llength $members] == 0} {
                lappend missing "$mode $corner $label: no arc at any port"
                continue
            }
            lassign [worst $arcs $members setup] setup - setup_clock
            lassign [worst $arcs $members hold] hold - hold_clock
            lassign [worst $arcs $members output] output_max output_min output_clock
            if {$setup eq "" && $output_max eq ""} {
                lappend missing "$mode $corner $label: no setup and no clock-to-output arc"
            }
            set input_clock [expr {$setup_clock ne "" ? $setup_clock : $hold_clock}]
            lappend lines [format "%-21s %-14s %9s %9s %-14s %9s %9s" $label \
                [expr {$input_clock eq "" ? "-" : $input_clock}] \
                [expr {$setup eq "" ? "-" : [format %.1f $setup]}] \
                [expr {$hold eq "" ? "-" : [format %.1f $hold]}] \
                [expr {$output_clock eq "" ? "-" : $output_clock}] \
                [expr {$output_max eq "" ? "-" : [format %.1f $output_max]}] \
                [expr {$output_min eq "" ? "-" : [format %.1f $output_min]}]]
        }
        lappend lines $rule
        set insertion {}
        foreach clock $clock_ports {
            if {[dict exists $arcs $clock early] && [dict exists $arcs $clock late]} {
                lappend insertion [format "%s %.1f to %.1f" $clock \
                    [dict get $arcs $clock early $clock] [dict get $arcs $clock late $clock]]
            } else {
                lappend insertion "$clock none"
            }
        }
        lappend lines "Clock insertion at the rising edge, early to late:"
        lappend lines "  [join [lrange $insertion 0 2] {, }]"
        lappend lines "  [join [lrange $insertion 3 end] {, }]"
        if {[llength [lsort -unique [lmap text $insertion { lrange $text 1 end }]]] == 1} {
            lappend lines "  (one clock on every pin: each pin gets its earliest and latest arrival)"
        }
        lappend lines ""
    }
}

set table $handoff_out/port_timing.txt
set handle [open $table w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

if {[llength $missing] > 0} {
    foreach line $missing {
        puts "FAIL  $line"
    }
    handoff_error "[llength $missing] port groups lack their arcs"
}
puts "HANDOFF PASS: $table written"
