# ============================================================================
# hold_buffers.tcl - hold buffers of a routed block by class
# ============================================================================

# openroad -no_init -exit scripts/hold_buffers.tcl with HOLD_BUFFERS_DB. A
# hold buffer is a cell named holdN (timing repair) or eco_hold_* (the hold
# ECO of release 1.0, which placed them after detailed routing). Each chain
# of them is followed back to the cell or port that drives it and forward to
# the pins it feeds, and counted once, by what it feeds.

set db_file [expr {[info exists ::env(HOLD_BUFFERS_DB)] ? $::env(HOLD_BUFFERS_DB) : ""}]
if {$db_file eq "" || ![file exists $db_file]} {
    puts "CHECK FAIL: no database in HOLD_BUFFERS_DB ($db_file)"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]

proc hold_buffer {inst} {
    set name [lindex [split [$inst getName] /] end]
    return [expr {[regexp {^hold[0-9]+$} $name] || [string match eco_hold_* $name]}]
}

proc pin_net {inst output} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] == $output && [$iterm isInputSignal] != $output} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc clock_net {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return ""
    }
    return [[$pin getNet] getName]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set classes [dict create]
set total 0
set after_routing 0
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} continue
    incr total
    if {[string match eco_hold_* [lindex [split [$inst getName] /] end]]} {
        incr after_routing
    }

    # Source of the chain
    set source $inst
    set source_port ""
    while 1 {
        set net [pin_net $source 0]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set source_port [[lindex [$net getBTerms] 0] getName]
            break
        }
        set source [$driver getInst]
        if {![hold_buffer $source]} break
    }

    # Pins at the far end of the chain
    set loads {}
    set queue [list $inst]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [pin_net $current 1]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[hold_buffer [$iterm getInst]]} {
                lappend queue [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend loads port
        }
    }

    # Class by what the chain feeds
    set kinds {}
    set port_buffer [expr {$source_port eq "" && [string match input* [$source getName]]}]
    foreach load $loads {
        if {$load eq "port"} {
            lappend kinds "output port"
            continue
        }
        set sink [$load getInst]
        set pin [[$load getMTerm] getName]
        if {$source_port ne "" || $port_buffer} {
            lappend kinds "input port"
        } elseif {$pin eq "SI"} {
            if {[string match scan_lockup_* [$source getName]]} {
                lappend kinds "scan hop from a lockup latch"
            } elseif {[clock_net $source] eq [clock_net $sink]} {
                lappend kinds "scan hop within one clock leaf"
            } else {
                lappend kinds "scan hop between clock leaves"
            }
        } elseif {[[$sink getMaster] isBlock]} {
            lappend kinds "SRAM macro pin"
        } else {
            lappend kinds "functional path"
        }
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] == 0} {
        set kinds [list "no load"]
    }
    dict incr classes [join $kinds " and "]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "%-60s %7s" "Hold buffers by what they feed" count]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    puts [format "%-60s %7d" $class $count]
}
puts [format "%-60s %7d" total $total]
puts [format "%-60s %7d" "of these placed after detailed routing" $after_routing]
puts "Placed cells: [llength [$block getInsts]] (fill and tap cells included)"
