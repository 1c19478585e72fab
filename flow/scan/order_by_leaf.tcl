# ============================================================================
# order_by_leaf.tcl - scan chains reordered by clock leaf
# ============================================================================

# The chains were stitched by location before the tree existed, so most hops
# joined registers of two different leaf nets. A bare QN to SI hop has about
# 6 ps of hold slack at the fast corner with no skew, and in run 10, 12,472
# of the 16,477 hold buffers sat on hops between two leaves. Here each stretch
# of a chain between lockup latches keeps its registers, its ends and its
# clock tree, and its registers are regrouped so that each leaf's registers
# follow one another. Leaf groups keep the order of their mean place in the
# old chain, and registers inside a group keep their old order. A register
# whose D comes from the register just before it in the chain (each
# synchronizer's second stage) stays right behind that register.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------
proc scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc lockup_latch {inst} {
    return [string match scan_lockup_* [$inst getName]]
}

# The chain's next element on a net: the SI pin of a scan flop, the D pin of
# a lockup latch, or the scan output, looking through plain buffers. Returns
# the kind, the pin, the net that holds the pin, and the pin on the first net
# through which it is reached.
proc next_element {net} {
    set queue [list [list $net ""]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net first
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list out $bterm $net [expr {$first eq "" ? $bterm : $first}]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[scan_flop $inst] && $pin eq "SI"} {
                return [list flop $iterm $net [expr {$first eq "" ? $iterm : $first}]]
            }
            if {[lockup_latch $inst] && $pin eq "D"} {
                return [list lockup $iterm $net [expr {$first eq "" ? $iterm : $first}]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$first eq "" ? $iterm : $first}]]
                }
            }
        }
    }
    return {}
}

# The register behind a data pin, through buffers and inverters
proc source_register {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return "NULL"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}

# Each chain as a list of stretches. A stretch holds its entry net, its
# registers in order, and its exit: the next lockup latch's D pin or the
# scan output's pin.
set chain_count [llength [get_ports {scan_in[*]}]]
set stretches {}
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set entry ""
    set flops {}
    set length 0
    while 1 {
        set element [next_element $net]
        if {[llength $element] == 0} {
            utl::error FLW 30 "scan chain $chain breaks after $length registers at net [$net getName]"
        }
        lassign $element kind target found first
        if {$entry eq ""} {
            set entry $found
        }
        if {$kind eq "flop"} {
            set inst [$target getInst]
            lappend flops $inst
            incr length
            set net [[$inst findITerm QN] getNet]
            continue
        }
        # The scan output keeps its port buffer, and a lockup latch is
        # joined straight to its launching register
        set exit $target
        if {$kind eq "out"} {
            set exit $first
        }
        lappend stretches [list $entry $flops $kind $exit]
        if {$kind eq "out"} break
        set net [[[$target getInst] findITerm Q] getNet]
        set entry ""
        set flops {}
    }
    lappend chain_lengths $length
}

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------
set hops_before 0
set hops_after  0
set moved_lockups 0
foreach stretch $stretches {
    lassign $stretch entry flops kind target

    # Units: a register and the registers that take their D from it
    set units {}
    set unit {}
    set previous "NULL"
    foreach flop $flops {
        if {$previous ne "NULL" && [source_register [$flop findITerm D]] eq $previous} {
            lappend unit $flop
        } else {
            if {[llength $unit] > 0} {
                lappend units $unit
            }
            set unit [list $flop]
        }
        set previous $flop
    }
    if {[llength $unit] > 0} {
        lappend units $unit
    }

    # Leaf groups in the order of their mean place in the old chain
    set groups [dict create]
    set place_sum [dict create]
    set index 0
    foreach unit $units {
        set leaf [[[lindex $unit 0] findITerm CLK] getNet]
        dict lappend groups $leaf $unit
        dict incr place_sum $leaf $index
        incr index
    }
    set keyed {}
    dict for {leaf members} $groups {
        lappend keyed [list [expr {double([dict get $place_sum $leaf]) / [llength $members]}] $members]
    }
    set order {}
    foreach item [lsort -real -index 0 $keyed] {
        foreach unit [lindex $item 1] {
            lappend order {*}$unit
        }
    }

    # Hops between leaves, before and after
    for {set i 1} {$i < [llength $flops]} {incr i} {
        if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]} {
            incr hops_before
        }
        if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]} {
            incr hops_after
        }
    }

    # Stitching
    set net $entry
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $target disconnect
    $target connect $net

    # A lockup latch is clocked by the leaf of the register that launches
    # into it, and stands beside that register
    if {$kind eq "lockup"} {
        set latch [$target getInst]
        set last [lindex $order end]
        set clock_pin [$latch findITerm CLK]
        if {[$clock_pin getNet] ne [[$last findITerm CLK] getNet]} {
            $clock_pin disconnect
            $clock_pin connect [[$last findITerm CLK] getNet]
            incr moved_lockups
        }
        lassign [$last getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
    }
}

# Every chain must hold the same registers as before
set index 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set expected {}
    while {$index < [llength $stretches]} {
        set stretch [lindex $stretches $index]
        incr index
        lappend expected {*}[lindex $stretch 1]
        if {[lindex $stretch 2] eq "out"} break
    }
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set found {}
    while 1 {
        set element [next_element $net]
        if {[llength $element] == 0} {
            utl::error FLW 31 "scan chain $chain breaks after reordering, at net [$net getName]"
        }
        lassign $element kind target
        if {$kind eq "out"} break
        if {$kind eq "flop"} {
            lappend found [$target getInst]
            set net [[[$target getInst] findITerm QN] getNet]
        } else {
            set net [[[$target getInst] findITerm Q] getNet]
        }
    }
    if {[lsort $found] ne [lsort $expected] || [llength $found] != [llength $expected]} {
        utl::error FLW 32 "scan chain $chain holds [llength $found] registers after reordering, [llength $expected] before"
    }
}

# Buffers left with no load after the old hops moved
set removed 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} continue
    if {[llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
}

puts "Scan order by leaf: [llength $stretches] stretches, chains of [join $chain_lengths { }] registers"
puts "Scan order by leaf: hops between leaves $hops_before before, $hops_after after, $moved_lockups lockup latches on a new leaf, $removed unloaded buffers removed"
