# ============================================================================
# floorplan_check.tcl - placed block against the floorplan and scan targets
# ============================================================================
#
# Run in the flow's environment (make floorplan-check). Reads the floorplan
# and placed databases of the flow, or FLOORPLAN_CHECK_DB in place of the
# placed one. FLOORPLAN_CHECK_DEMO=rotate turns one macro on its side first,
# FLOORPLAN_CHECK_DEMO=synchronizer hands one synchronizer's scan path to
# a foreign register, and FLOORPLAN_CHECK_DEMO=spare moves one spare cluster
# and frees its cells; the check must refuse each.

set results $::env(RESULTS_DIR)
set placed_file $results/3_place.odb
if {[info exists ::env(FLOORPLAN_CHECK_DB)]} {
    set placed_file $::env(FLOORPLAN_CHECK_DB)
}

set failures 0
proc check {condition message} {
    global failures
    if {$condition} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc microns {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# Utilization as signoff counts it: cells, taps and macros over the core
proc utilization {block} {
    set area 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}

# ============================================================================
# Floorplan
# ============================================================================
# The outline is sized on the synthesized netlist. The scan flops and the
# taps that the floorplan adds come on top and are shown, with a ceiling.
proc open_block {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}
set synthesized_block [open_block $results/1_synth.odb]
set floorplan_block   [open_block $results/2_floorplan.odb]

set synthesized_area 0.0
foreach inst [$synthesized_block getInsts] {
    set master [$inst getMaster]
    set synthesized_area [expr {$synthesized_area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set synthesized_utilization [expr {100.0 * $synthesized_area / (double([$floorplan_core dx]) * [$floorplan_core dy])}]
set starting_utilization 54.0
check [expr {abs($synthesized_utilization - $starting_utilization) <= 1.0}] \
    [format "synthesized cells and macros fill %.1f%% of the core (target %.0f%%)" \
        $synthesized_utilization $starting_utilization]

set floorplan_utilization [utilization $floorplan_block]
check [expr {$floorplan_utilization <= 60.0}] \
    [format "with scan flops and taps %.1f%% at the floorplan (at most 60%%)" $floorplan_utilization]

# ============================================================================
# Placed block
# ============================================================================
read_db $placed_file
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_lx [microns $block [$core xMin]]
set core_ly [microns $block [$core yMin]]
set core_w  [microns $block [$core dx]]
set core_h  [microns $block [$core dy]]
set die_lx  [microns $block [$die xMin]]
set die_ly  [microns $block [$die yMin]]
set die_ux  [microns $block [$die xMax]]
set die_uy  [microns $block [$die yMax]]
set die_w   [expr {$die_ux - $die_lx}]
set centre  [expr {$die_lx + $die_w / 2}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

if {[info exists ::env(FLOORPLAN_CHECK_DEMO)] && $::env(FLOORPLAN_CHECK_DEMO) eq "rotate"} {
    set turned [lindex $macros 0]
    $turned setPlacementStatus PLACED
    $turned setOrient R90
    $turned setPlacementStatus FIRM
    puts "demo: [$turned getName] turned to R90"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set aspect [expr {$core_w / $core_h}]
set aspect_target 4.0
check [expr {abs($aspect - $aspect_target) < 0.2}] \
    [format "core %.1f x %.1f um, aspect %.2f to 1" $core_w $core_h $aspect]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set bank_macros {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend bank_macros [list [$inst getName] $inst]
    }
}
set bank_macros [lsort -dictionary -index 0 $bank_macros]
check [expr {[llength $bank_macros] == 8}] "eight 256x128 macros ([llength $bank_macros])"
check [expr {[llength $macros] == 9}] "nine macros in all ([llength $macros])"

set index 0
foreach entry $bank_macros {
    set inst [lindex $entry 1]
    set box  [$inst getBBox]
    set x    [expr {([microns $block [$box xMin]] + [microns $block [$box xMax]]) / 2}]
    set side [expr {$index < 4 ? "west" : "east"}]
    check [expr {$side eq "west" ? $x < $centre : $x > $centre}] \
        "macro $index [$inst getName] in the $side bank"
    incr index
}

set report_macro ""
foreach inst $macros {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    check [expr {$orient eq "R0" || $orient eq "MY"}] "$name upright ($orient)"
    check [expr {abs([microns $block [$box yMin]] - $core_ly) < 0.01}] \
        [format "%s flush with the south core edge (%.3f um)" $name [microns $block [$box yMin]]]
    check [expr {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED"}] \
        "$name fixed ([$inst getPlacementStatus])"
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set x [expr {([microns $block [$box xMin]] + [microns $block [$box xMax]]) / 2}]
        check [expr {abs($x - $centre) < 0.11 * $die_w}] "$name in the centre region"
    }
}

# Pin edges of a pair face each other across a channel
foreach bank {0 4} {
    foreach pair {0 2} {
        set west [lindex $bank_macros [expr {$bank + $pair}] 1]
        set east [lindex $bank_macros [expr {$bank + $pair + 1}] 1]
        check [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
            "pins of [$west getName] and [$east getName] face their channel"
        set channel [microns $block [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        check [expr {$channel >= 4.0}] [format "channel of %.2f um between the pair" $channel]
    }
}

# Keep-out: no standard cell within the row halo of a macro
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $halo_x}]
    set ly [expr {[$box yMin] - $halo_y}]
    set ux [expr {[$box xMax] + $halo_x}]
    set uy [expr {[$box yMax] + $halo_y}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $lx && [$cell_box xMin] < $ux &&
            [$cell_box yMax] > $ly && [$cell_box yMin] < $uy} {
            incr intruders
        }
    }
}
check [expr {$intruders == 0}] "no cell inside a macro keep-out ($intruders)"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_centre {block bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [microns $block [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns $block [expr {([$box yMin] + [$box yMax]) / 2}]] \
                 [[$box getTechLayer] getName]]
}

set edge_tolerance 0.5
set pins_checked 0
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} continue
    lassign [pin_centre $block $bterm] x y layer
    set level [[[$block getDataBase] getTech] findLayer $layer]
    set on_signal_layer [expr {[$level getRoutingLevel] >= 2 && [$level getRoutingLevel] <= 7}]
    if {[regexp {^lane([0-3])_} $name -> lane]} {
        set target [expr {$die_lx + (2 * $lane + 1) * $die_w / 8}]
        set on_edge [expr {abs($y - $die_uy) < $edge_tolerance && abs($x - $target) < 15.0}]
    } elseif {[regexp {^(frame_pulse|rpt_|core_)} $name]} {
        set on_edge [expr {abs($y - $die_ly) < $edge_tolerance && abs($x - $centre) < 0.11 * $die_w}]
    } elseif {[regexp {^(apb_|scan_)} $name]} {
        set on_edge [expr {abs($x - $die_lx) < $edge_tolerance}]
    } else {
        set on_edge 0
    }
    if {!$on_edge || !$on_signal_layer} {
        lappend misplaced [format "%s (%.2f, %.2f, %s)" $name $x $y $layer]
    }
    incr pins_checked
}
check [expr {[llength $misplaced] == 0}] \
    "$pins_checked pins on their planned edges, on M2 to M7 ([llength $misplaced] off: [lrange $misplaced 0 4])"

# ----------------------------------------------------------------------------
# Routing layers and supply
# ----------------------------------------------------------------------------
check [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
    "signals routed on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set layers [[$wire getTechLayer] getName] 1
            }
        }
    }
    set layers [lsort [dict keys $layers]]
    check [expr {"M8" in $layers && "M9" in $layers}] "$net_name mesh on M8 and M9 ($layers)"
}

set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
            incr high_wires
            break
        }
    }
}
check [expr {$high_wires == 0}] "no signal wire on M8 or M9 ($high_wires nets)"

# ============================================================================
# Spare cells
# ============================================================================
# One cluster at each point of the rule in flow/spare_grid.tcl, as many as
# the RTL package declares, fixed, with its logic and tie cells dont-touch
source $::env(PROJECT_ROOT)/flow/spare_grid.tcl
set spare_points [spare_cluster_points $block]

set package [open $::env(PROJECT_ROOT)/rtl/ashtabula_pkg.sv]
set package_text [read $package]
close $package
set rtl_clusters 0
regexp {localparam\s+int\s+SPARE_CLUSTERS\s*=\s*([0-9]+)\s*;} $package_text -> rtl_clusters

set spare_clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^g_spare\[([0-9]+)\]\.spares/} [string map {\\ ""} [$inst getName]] -> cluster]} {
        dict lappend spare_clusters $cluster $inst
    }
}
if {[info exists ::env(FLOORPLAN_CHECK_DEMO)] && $::env(FLOORPLAN_CHECK_DEMO) eq "spare" &&
    [dict exists $spare_clusters 0]} {
    set shift [expr {20 * [$block getDbUnitsPerMicron]}]
    foreach inst [dict get $spare_clusters 0] {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift}] $y
        $inst setDoNotTouch 0
    }
    puts "demo: spare cluster 0 moved 20 um east and freed"
}

check [expr {[dict size $spare_clusters] == [llength $spare_points] && [dict size $spare_clusters] == $rtl_clusters}] \
    "[dict size $spare_clusters] spare clusters ([llength $spare_points] points in the rule, $rtl_clusters in the RTL)"

set loose_spares 0
set touchable_spares 0
set misplaced_clusters {}
set index 0
foreach point $spare_points {
    lassign $point point_x point_y place
    if {![dict exists $spare_clusters $index]} {
        lappend misplaced_clusters $index
        incr index
        continue
    }
    set low_x Inf
    set low_y Inf
    set high_x -Inf
    set high_y -Inf
    foreach inst [dict get $spare_clusters $index] {
        if {![$inst isFixed]} {
            incr loose_spares
        }
        if {![string match SDFH* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            incr touchable_spares
        }
        set box [$inst getBBox]
        set low_x  [expr {min($low_x, [$box xMin])}]
        set low_y  [expr {min($low_y, [$box yMin])}]
        set high_x [expr {max($high_x, [$box xMax])}]
        set high_y [expr {max($high_y, [$box yMax])}]
    }
    # A cluster beside a macro may lie up to the packing's search distance
    # from its point, every other one within a micron
    set tolerance [expr {$place eq "beside" ? 8.0 : 1.0}]
    set offset [microns $block [expr {hypot(($low_x + $high_x) / 2.0 - $point_x, ($low_y + $high_y) / 2.0 - $point_y)}]]
    if {$offset > $tolerance} {
        lappend misplaced_clusters $index
    }
    incr index
}
check [expr {[llength $misplaced_clusters] == 0}] \
    "every spare cluster at its point of the rule ([llength $misplaced_clusters] not: [lrange $misplaced_clusters 0 9])"
check [expr {$loose_spares == 0}] "every spare cell fixed ($loose_spares not)"
check [expr {$touchable_spares == 0}] "every spare logic and tie cell dont-touch ($touchable_spares not)"

# ============================================================================
# Scan chains
# ============================================================================
# The clock port at the root of a clock net, through gates and buffers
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

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Scan loads of a net through buffers: SI pins, lockup D pins, scan_out
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([string match DLL* [[$inst getMaster] getName]] && $pin eq "D")} {
            lappend found $iterm
        } elseif {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $found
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
        if {![is_buffer $inst] && ![string match INV* [[$inst getMaster] getName]]} {
            return "NULL"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}

# Clock trees of every register, scan flops and reset synchronizers alike
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set tree($inst) [clock_root [$clock_pin getNet]]
    if {[string match SDFH* [$master getName]]} {
        lappend scan_flops $inst
    }
}

# A first stage takes its D from a register of another tree. Its second
# stage is the one register of its own tree that takes its D from it.
foreach inst $scan_flops {
    set source [driving_register [$inst findITerm D]]
    set driver($inst) $source
    set first_stage($inst) [expr {$source ne "NULL" && [info exists tree($source)] &&
                                  $tree($source) ne $tree($inst)}]
}
foreach inst $scan_flops {
    set source $driver($inst)
    if {$source ne "NULL" && [info exists first_stage($source)] && $first_stage($source) &&
        $tree($source) eq $tree($inst)} {
        lappend seconds($source) $inst
    }
}
set unpaired 0
foreach inst $scan_flops {
    if {[info exists seconds($inst)] && [llength $seconds($inst)] == 1} {
        set second_stage($inst) [lindex $seconds($inst) 0]
    } elseif {[string match *first_stage* [$inst getName]]} {
        incr unpaired
    }
}
check [expr {$unpaired == 0}] "every synchronizer first stage has one second stage ($unpaired without)"

if {[info exists ::env(FLOORPLAN_CHECK_DEMO)] && $::env(FLOORPLAN_CHECK_DEMO) eq "synchronizer"} {
    # The scan input of one second stage trades nets with that of the next
    # register in its chain
    foreach first [lsort [array names second_stage]] {
        set second_input [$second_stage($first) findITerm SI]
        set loads [scan_loads [[$second_stage($first) findITerm QN] getNet]]
        if {[llength $loads] != 1 || [string match scan_out* [[lindex $loads 0] getName]]} continue
        if {[[[lindex $loads 0] getMTerm] getName] ne "SI"} continue
        set other_input [lindex $loads 0]
        set first_net [$second_input getNet]
        set other_net [$other_input getNet]
        $second_input disconnect
        $other_input disconnect
        $second_input connect $other_net
        $other_input connect $first_net
        puts "demo: [[$other_input getInst] getName] follows [$first getName] in its chain"
        break
    }
}

set chain_count 0
set lengths {}
set chained 0
set bad_hops 0
set lockups 0
set bad_ends 0
set broken 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    incr chain_count
    set loads [scan_loads [$bterm getNet]]
    set length 0
    set previous "NULL"
    set through_lockup 0
    set ended ""
    while {[llength $loads] == 1} {
        set load [lindex $loads 0]
        if {[string match scan_out* [$load getName]]} {
            set ended [$load getName]
            break
        }
        set inst [$load getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            # A lockup sits on the launching tree
            set latch_tree [clock_root [[$inst findITerm CLK] getNet]]
            if {$previous eq "NULL" || $latch_tree ne $tree($previous)} {
                incr bad_hops
            } elseif {$first_stage($previous)} {
                incr bad_ends
                puts "[$previous getName] hands its scan output to a lockup latch"
            }
            incr lockups
            set through_lockup 1
            set loads [scan_loads [[$inst findITerm Q] getNet]]
            continue
        }
        if {![info exists tree($inst)]} {
            break
        }
        if {$previous ne "NULL" && ($tree($inst) ne $tree($previous)) != $through_lockup} {
            incr bad_hops
        }
        if {$previous ne "NULL" && [info exists second_stage($previous)] &&
            $inst ne $second_stage($previous)} {
            incr bad_ends
            puts "[$previous getName] hands its scan output to [$inst getName]"
        }
        incr length
        set previous $inst
        set through_lockup 0
        set loads [scan_loads [[$inst findITerm QN] getNet]]
    }
    if {$ended ne "scan_out\[$chain\]"} {
        incr broken
        puts "chain $chain is broken after $length flops"
    }
    if {$previous ne "NULL" && $first_stage($previous)} {
        incr bad_ends
    }
    lappend lengths $length
    incr chained $length
}

check [expr {$chain_count == 8}] "eight scan chains ($chain_count)"
check [expr {$broken == 0}] "every chain runs from scan_in to its scan_out ($broken broken)"
check [expr {$chained == [llength $scan_flops]}] \
    "every scan flop on a chain ($chained of [llength $scan_flops])"
if {[llength $lengths] > 0} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check [expr {$longest > 0 && ($longest - $shortest) <= 0.1 * $longest}] \
        "chains of equal length within 10% ([join $lengths { }])"
}
check [expr {$bad_hops == 0}] "a lockup latch at each change of clock tree and nowhere else ($lockups latches)"
check [expr {$bad_ends == 0}] \
    "each synchronizer first stage hands its scan output to its own second stage only ($bad_ends not)"

# ============================================================================
# Verdict
# ============================================================================
if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
