# ============================================================================
# trim_delay_chains.tcl - delay buffers taken out of late core tree branches
# ============================================================================
#
# The tree builder balances its branches with chains of delay buffers
# (delaybuf_*). On run 21's placed block it put one such chain above 4,454
# core sinks (delaybuf_38, 37, 35, 36, 34), which then reached their
# registers at a mean of 445 ps on the placement estimate against a median
# of 390 ps for the tree, a window of 148 ps that the threshold swaps after
# it could only bring to 109.5 ps. A delay buffer that drives one tree cell
# is a link of such a chain: taking it out joins its input net to that one
# load, so no other branch gains load, and every sink below it moves earlier
# by about the buffer's delay.
#
# In rounds, on the placement estimate: among the links whose sinks all
# stay above the tree's early tail (its 1% point) and whose sinks' mean
# stays above the tree's median once the link's delay is taken off, the one
# whose sinks are latest on average against the median, weighted by their
# count, is taken out. The rounds end when no link qualifies.
#
# trim_delay_chains clock: returns the number of buffers taken out.

# Most loads of a delay buffer taken out; its loads join its driver's net
set ::trim_most_loads 3

proc trim_arrivals {clock} {
    set result [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock"] {
        utl::redirectStringBegin
        report_arrival -scene slow -digits 3 $pin
        set output [utl::redirectStringEnd]
        foreach line [split $output "\n"] {
            if {[regexp {^\s*\((\S+) \^\) r (\S+):(\S+) f} $line -> name early late] && $name eq $clock && $early ne "---"} {
                dict set result [get_full_name $pin] [expr {($early + $late) / 2.0}]
                break
            }
        }
    }
    return $result
}

# The tree cells from a sink up to the port, nearest first
proc trim_tree_path {pin_name} {
    set path {}
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} break
        lappend path $inst
        set next "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return $path
}

proc trim_pin_arrival {iterm} {
    utl::redirectStringBegin
    report_arrival -scene slow -digits 3 [$iterm getName /]
    set output [utl::redirectStringEnd]
    foreach line [split $output "\n"] {
        if {[regexp {^\s*\(\S+ \^\) r (\S+):(\S+) f} $line -> early late] && $early ne "---"} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

proc trim_delay_chains {clock} {
    set removed 0
    while 1 {
        set arrivals [trim_arrivals $clock]
        set values [lsort -real [dict values $arrivals]]
        set count [llength $values]
        if {$count == 0} {
            error "delay chain trim found no sink of $clock"
        }
        set median [lindex $values [expr {$count / 2}]]
        set early  [lindex $values [expr {int(0.01 * $count)}]]

        # Sinks below each delay buffer that drives one tree cell
        set below [dict create]
        dict for {name time} $arrivals {
            foreach inst [trim_tree_path $name] {
                if {![string match *delaybuf_* [$inst getName]]} continue
                dict lappend below [$inst getName] $time
            }
        }
        set best ""
        set best_score 0.0
        dict for {inst_name times} $below {
            set inst [[ord::get_db_block] findInst $inst_name]
            set input [$inst findITerm A]
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output $iterm
                }
            }
            if {$input eq "NULL" || $output eq "" || [$output getNet] eq "NULL"} continue
            set loads {}
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] < 1 || [llength $loads] > $::trim_most_loads} continue
            set tree_loads 1
            foreach load $loads {
                if {![regexp {^(BUF|INV|ICG|CKINV)} [[[$load getInst] getMaster] getName]]} {
                    set tree_loads 0
                }
            }
            if {!$tree_loads} continue
            set in_time [trim_pin_arrival $input]
            set out_time [trim_pin_arrival [lindex $loads 0]]
            if {$in_time eq "" || $out_time eq ""} continue
            set delay [expr {$out_time - $in_time}]
            set low [tcl::mathfunc::min {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
            if {$low - $delay < $early || $mean - $delay < $median} continue
            set score [expr {($mean - $median) * [llength $times]}]
            if {$score > $best_score} {
                set best_score $score
                set best [list $inst_name $input $loads $delay [llength $times] $mean $low]
            }
        }
        if {$best eq ""} break
        lassign $best inst_name input loads delay sinks mean low
        set inst [[ord::get_db_block] findInst $inst_name]
        set in_net [$input getNet]
        set out_net [[lindex $loads 0] getNet]
        foreach load $loads {
            $load disconnect
            $load connect $in_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr removed
        puts [format "Delay chain %s: %s out (%.1f ps), %d sinks at a mean of %.1f ps (earliest %.1f), tree median %.1f ps" \
            $clock $inst_name $delay $sinks $mean $low $median]
        estimate_parasitics -placement
    }
    return $removed
}
