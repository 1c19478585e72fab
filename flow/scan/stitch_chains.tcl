# ============================================================================
# stitch_chains.tcl - scan chains stitched by location
# ============================================================================
#
# Runs after the first global placement. The scan flops are cut into as many
# horizontal bands of equal count as there are scan_in ports. Chain k runs
# east through the lower half of band k and back west through the upper
# half, so that it starts and ends at the test pins on the west edge.

set block [ord::get_db_block]
set db    [ord::get_db]

# The clock port at the root of a clock net, through clock gates and buffers
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The register that drives a data pin, through buffers and inverters, or
# NULL
proc driving_register {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        if {![string match BUF* [[$inst getMaster] getName]] &&
            ![string match INV* [[$inst getMaster] getName]]} {
            return "NULL"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/place_spares.tcl

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# With every pin placed, the flow's own placement without pins is skipped.
# This one only gives the locations that the chains follow.
global_placement -density [place_density_with_lb_addon]

# ----------------------------------------------------------------------------
# Scan flops, their clock trees and the synchronizer first stages
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    if {![info exists root($clock_net)]} {
        set root($clock_net) [clock_root $clock_net]
    }
    set tree($flop) $root($clock_net)
    if {$tree($flop) eq ""} {
        utl::error FLW 20 "no clock port found for [$flop getName]"
    }
}

# The reset synchronizers' flops are no scan flops, but launch into
# synchronizers of other trees
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists tree($inst)] || ![$master isSequential] || [$master isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set clock_net [$clock_pin getNet]
    if {![info exists root($clock_net)]} {
        set root($clock_net) [clock_root $clock_net]
    }
    if {$root($clock_net) ne ""} {
        set tree($inst) $root($clock_net)
    }
}

# A first stage takes its D straight from a register of another clock tree,
# and its second stage straight from the first stage
foreach flop $flops {
    set source [driving_register [$flop findITerm D]]
    set driver($flop) $source
    set first_stage($flop) [expr {$source ne "NULL" && [info exists tree($source)] &&
                                  $tree($source) ne $tree($flop)}]
}

# A capture register that drives several registers of its own tree is no
# synchronizer and gets no partner
foreach flop $flops {
    set source $driver($flop)
    if {$source eq "NULL" || ![info exists first_stage($source)]} continue
    if {$first_stage($source) && $tree($source) eq $tree($flop)} {
        lappend seconds($source) $flop
    }
}
foreach flop $flops {
    if {[info exists seconds($flop)] && [llength $seconds($flop)] == 1} {
        set second_stage($flop) [lindex $seconds($flop) 0]
    }
}

# Every first stage of the synchronizer cells must have found its partner
foreach flop $flops {
    if {[string match *first_stage* [$flop getName]] && ![info exists second_stage($flop)]} {
        utl::error FLW 23 "synchronizer first stage [$flop getName] has no second stage"
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
set chain_count [llength [get_ports {scan_in[*]}]]
set flop_count  [llength $flops]

set located {}
foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend located [list $flop $x $y]
}
set located [lsort -integer -index 2 $located]

# One half band in one direction. Flops of the tree that has most of them
# go by x, and the flops of every other tree go as one group at their mean
# x, so that a chain changes tree as seldom as it can.
proc half_band_order {entries direction} {
    upvar tree tree
    set members {}
    foreach entry $entries {
        dict lappend members $tree([lindex $entry 0]) $entry
    }
    set main ""
    dict for {root group} $members {
        if {$main eq "" || [llength $group] > [llength [dict get $members $main]]} {
            set main $root
        }
    }
    set items {}
    dict for {root group} $members {
        set group [lsort -integer -$direction -index 1 $group]
        if {$root eq $main} {
            foreach entry $group {
                lappend items [list [lindex $entry 1] [list [lindex $entry 0]]]
            }
        } else {
            set sum 0
            set flops {}
            foreach entry $group {
                incr sum [lindex $entry 1]
                lappend flops [lindex $entry 0]
            }
            lappend items [list [expr {$sum / [llength $group]}] $flops]
        }
    }
    set order {}
    foreach item [lsort -integer -$direction -index 0 $items] {
        lappend order {*}[lindex $item 1]
    }
    return $order
}

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end  [expr {($chain + 1) * $flop_count / $chain_count}]
    set band [lrange $located $start [expr {$end - 1}]]
    set half [expr {[llength $band] / 2}]
    set east [half_band_order [lrange $band 0 [expr {$half - 1}]] increasing]
    set west [half_band_order [lrange $band $half end] decreasing]
    lappend chains [concat $east $west]
    set start $end
}

# A first stage may feed its own second stage and nothing else, so each
# second stage leaves its place in the bands and follows its first stage
set following {}
foreach flop $flops {
    if {[info exists second_stage($flop)]} {
        dict set following $flop $second_stage($flop)
    }
}
set moved {}
dict for {first second} $following {
    dict set moved $second 1
}
set fixed_chains {}
foreach order $chains {
    set fixed {}
    foreach flop $order {
        if {[dict exists $moved $flop]} continue
        lappend fixed $flop
        if {[dict exists $following $flop]} {
            lappend fixed [dict get $following $flop]
        }
    }
    lappend fixed_chains $fixed
}
set chains $fixed_chains

# Each first stage is followed by its second stage, in the same chain
set placed 0
foreach order $chains {
    for {set index 0} {$index < [llength $order]} {incr index} {
        set flop [lindex $order $index]
        if {![dict exists $following $flop]} continue
        if {[lindex $order [expr {$index + 1}]] ne $second_stage($flop)} {
            utl::error FLW 21 "synchronizer first stage [$flop getName] is not followed by its second stage"
        }
        incr placed
    }
}
if {$placed != [dict size $following]} {
    utl::error FLW 24 "$placed of [dict size $following] synchronizer first stages are in the chains"
}
puts "Scan: $placed synchronizer first stages followed by their second stages"

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# The output net of a flop, made if the flop had none
# Removes a net that feeds nothing, its driver, and so back to the tie cell
proc remove_unloaded_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }

    set previous "NULL"
    foreach flop $order {
        if {$previous ne "NULL"} {
            set net [output_net $previous]
            if {$tree($previous) ne $tree($flop)} {
                # Lockup latch on the launching tree, open while its clock
                # is low, so that the next tree's edge cannot race the data
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
                [$latch findITerm Q] connect $net
                lassign [$previous getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                incr lockups
            }
        }
        [$flop findITerm SI] connect $net
        set previous $flop
    }

    # scan_out is tied low in the RTL until this point, through an output
    # buffer; the tie and the buffer go, or the port net keeps a second driver
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    remove_unloaded_drivers $tie_net
    $scan_out connect [output_net $previous]
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# scan_en reaches every scan flop and clock gate. A net of that many pins
# stalls the resizer's wire estimate, and one row of repeaters along the
# strip is too slow for its bound of one core period. The pins of each small
# tile take it through a buffer at their centre, and the tile buffers of
# each column of the strip through one more.

# Move the given input pins of a net onto one buffer for each tile of the
# given size, placed at the centre of its pins. Returns the buffers' inputs.
proc buffer_by_tile {pins tile_w tile_h master prefix} {
    set block [ord::get_db_block]
    set source [[lindex $pins 0] getNet]
    set tiles {}
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend tiles "[expr {$x / $tile_w}],[expr {$y / $tile_h}]" $iterm
    }
    set inputs {}
    set index 0
    dict for {key members} $tiles {
        set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$index"]
        set net    [odb::dbNet_create $block "${prefix}_$index"]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr index
    }
    return $inputs
}

set enable_net [[$block findBTerm scan_en] getNet]
set enable_pins {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend enable_pins $iterm
    }
}

set micron [$block getDbUnitsPerMicron]
set strip_h [expr {[[$block getDieArea] dy] + $micron}]
set tile_inputs [buffer_by_tile $enable_pins [expr {12 * $micron}] [expr {12 * $micron}] \
                     [$db findMaster BUFx4_ASAP7_75t_L] scan_enable_tile]
set column_inputs [buffer_by_tile $tile_inputs [expr {48 * $micron}] $strip_h \
                       [$db findMaster BUFx12f_ASAP7_75t_L] scan_enable_column]
set enable_buffers [expr {[llength $tile_inputs] + [llength $column_inputs]}]

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lengths {}
foreach order $chains {
    lappend lengths [llength $order]
}
puts "Scan: $chain_count chains of [join $lengths { }] flops, $lockups lockup latches, $enable_buffers scan enable buffers"
