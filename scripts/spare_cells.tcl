# ============================================================================
# spare_cells.tcl - spare cells by kind and region, reach and ties
# ============================================================================
#
# openroad -no_init -exit scripts/spare_cells.tcl. Environment:
#   CHECK_DB    placed or final database (required)
#   CHECK_DEMO  remove: the cells of clusters 20 to 22, three of one grid
#               column in the centre, are deleted first, which must fail;
#               branch: the spare flops of cluster 35 are clocked from the
#               net ahead of their leaf buffer, which must fail
# Exits 1 on a miss.

proc check_error {message} {
    puts "CHECK FAIL: $message"
    exit 1
}

proc check_env {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set project_root [file normalize [file join [file dirname [info script]] ..]]
source $project_root/flow/spare_grid.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set reach_limit_um  30.0
set cluster_kit {
    TIELOx1_ASAP7_75t_R  4
    INVx2_ASAP7_75t_R    4
    BUFx2_ASAP7_75t_R    3
    BUFx4_ASAP7_75t_R    1
    NAND2x1_ASAP7_75t_R  4
    NOR2x1_ASAP7_75t_R   4
    AOI21x1_ASAP7_75t_R  2
    OAI21x1_ASAP7_75t_R  2
    XOR2x1_ASAP7_75t_R   2
    AO22x1_ASAP7_75t_R   2
    SDFHx1_ASAP7_75t_R   4
}

set failures 0
proc judge {condition message} {
    global failures
    if {$condition} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

# Cluster count of the RTL package
set package_file $project_root/rtl/ashtabula_pkg.sv
if {![file exists $package_file]} {
    check_error "$package_file not found"
}
set package [open $package_file]
set package_text [read $package]
close $package
if {![regexp {localparam\s+int\s+SPARE_CLUSTERS\s*=\s*([0-9]+)\s*;} $package_text -> rtl_clusters]} {
    check_error "SPARE_CLUSTERS not found in $package_file"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
set file [check_env CHECK_DB]
if {$file eq "" || ![file exists $file]} {
    check_error "CHECK_DB '$file' not found"
}
read_db $file
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc cluster_of {inst} {
    if {[regexp {^g_spare\[([0-9]+)\]\.spares/} [plain_name $inst] -> cluster]} {
        return $cluster
    }
    return ""
}

# ----------------------------------------------------------------------------
# Demonstration
# ----------------------------------------------------------------------------
set demo [check_env CHECK_DEMO]
if {$demo eq "remove"} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[cluster_of $inst] ni {20 21 22}} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
    puts "demonstration: the $removed cells of clusters 20 to 22 removed"
} elseif {$demo eq "branch"} {
    # Each spare flop of cluster 35 moves from its leaf net to the net that
    # feeds its leaf buffer, a branch of the tree
    set moved 0
    foreach inst [$block getInsts] {
        if {[cluster_of $inst] ne "35" || [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
        set clock [$inst findITerm CLK]
        set leaf_net [$clock getNet]
        if {$leaf_net eq "NULL"} continue
        foreach iterm [$leaf_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    $clock disconnect
                    $clock connect [$input getNet]
                    incr moved
                    break
                }
            }
            break
        }
    }
    puts "demonstration: $moved spare flops of cluster 35 clocked from a branch net"
} elseif {$demo ne ""} {
    check_error "unknown demonstration $demo"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Standard cells as the utilization counts them: taps, fill and decap left
# out
proc standard_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} &&
                  ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]}]
}

set clusters {}
set cell_count 0
foreach inst [$block getInsts] {
    if {![standard_cell $inst]} continue
    incr cell_count
    set cluster [cluster_of $inst]
    if {$cluster ne ""} {
        dict lappend clusters $cluster $inst
    }
}
if {$cell_count == 0} {
    check_error "the database holds no standard cell"
}

set rule_clusters [llength [spare_cluster_points $block]]
judge [expr {[dict size $clusters] == $rtl_clusters && [dict size $clusters] == $rule_clusters}] \
    "[dict size $clusters] spare clusters (RTL package $rtl_clusters, placement rule $rule_clusters)"

# Centre of each cluster's cells
set centres {}
dict for {cluster members} $clusters {
    set low_x Inf
    set low_y Inf
    set high_x -Inf
    set high_y -Inf
    foreach inst $members {
        set box [$inst getBBox]
        set low_x  [expr {min($low_x, [$box xMin])}]
        set low_y  [expr {min($low_y, [$box yMin])}]
        set high_x [expr {max($high_x, [$box xMax])}]
        set high_y [expr {max($high_y, [$box yMax])}]
    }
    dict set centres $cluster [list [expr {($low_x + $high_x) / 2.0 / $micron}] \
                                    [expr {($low_y + $high_y) / 2.0 / $micron}] \
                                    [expr {($high_x - $low_x) / $micron}] \
                                    [expr {($high_y - $low_y) / $micron}]]
}

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------
set kinds {}
set spare_count 0
set spare_area 0.0
dict for {cluster members} $clusters {
    set cluster_kinds {}
    foreach inst $members {
        set master [$inst getMaster]
        dict incr kinds [$master getName]
        dict incr cluster_kinds [$master getName]
        incr spare_count
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
    }
    set complete 1
    dict for {kind count} $cluster_kit {
        if {![dict exists $cluster_kinds $kind] || [dict get $cluster_kinds $kind] != $count} {
            set complete 0
        }
    }
    if {!$complete || [dict size $cluster_kinds] != [dict size $cluster_kit]} {
        lappend incomplete $cluster
    }
}
judge [expr {![info exists incomplete]}] \
    "every cluster holds the kit of 32 cells ([expr {[info exists incomplete] ? [llength $incomplete] : 0}] not)"

puts ""
puts "Spare cells by kind in $file"
puts ""
puts [format "%-24s %8s %8s" "Cell" "Cells" "Area"]
dict for {kind count} $cluster_kit {
    set found [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    set master [[ord::get_db] findMaster $kind]
    set area [expr {$found * [$master getWidth] * [$master getHeight] / $micron / $micron}]
    puts [format "%-24s %8d %8.1f" $kind $found $area]
}
puts [format "%-24s %8d %8.1f" "all" $spare_count $spare_area]
puts ""
puts [format "Spare cells are %.2f%% of the %d standard cells" [expr {100.0 * $spare_count / $cell_count}] $cell_count]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The regions of the floorplan, bounded by the two banks of 256x128 macros.
# A cluster below the top of a bank, between two macros, is in a channel.
set bank_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend bank_macros [$inst getBBox]
    }
}
if {[llength $bank_macros] != 8} {
    check_error "[llength $bank_macros] 256x128 macros, expected 8"
}
set bank_macros [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $bank_macros]
set bank_a_west [expr {[[lindex $bank_macros 0] xMin] / $micron}]
set bank_a_east [expr {[[lindex $bank_macros 3] xMax] / $micron}]
set bank_b_west [expr {[[lindex $bank_macros 4] xMin] / $micron}]
set bank_b_east [expr {[[lindex $bank_macros 7] xMax] / $micron}]
set bank_top    [expr {[[lindex $bank_macros 0] yMax] / $micron}]

proc region_of {x y} {
    upvar bank_a_west bank_a_west bank_a_east bank_a_east bank_b_west bank_b_west \
          bank_b_east bank_b_east bank_top bank_top
    if {$x < $bank_a_west} {
        return "West end"
    } elseif {$x <= $bank_a_east} {
        return [expr {$y < $bank_top ? "Bank A channels" : "Bank A north band"}]
    } elseif {$x < $bank_b_west} {
        return "Centre"
    } elseif {$x <= $bank_b_east} {
        return [expr {$y < $bank_top ? "Bank B channels" : "Bank B north band"}]
    }
    return "East end"
}

set regions {}
dict for {cluster centre} $centres {
    lassign $centre x y
    dict lappend regions [region_of $x $y] $cluster
}

puts ""
puts "Spare clusters by region"
puts ""
puts [format "%-20s %8s %8s %8s  %s" "Region" "Clusters" "Cells" "Flops" "Clusters"]
foreach region {"West end" "Bank A channels" "Bank A north band" "Centre" "Bank B channels" "Bank B north band" "East end"} {
    set members {}
    if {[dict exists $regions $region]} {
        set members [lsort -integer [dict get $regions $region]]
    }
    set cells 0
    set flops 0
    foreach cluster $members {
        foreach inst [dict get $clusters $cluster] {
            incr cells
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                incr flops
            }
        }
    }
    puts [format "%-20s %8d %8d %8d  %s" $region [llength $members] $cells $flops [join $members " "]]
}

puts ""
puts "Spare clusters, centre and size in um"
puts ""
foreach cluster [lsort -integer [dict keys $centres]] {
    lassign [dict get $centres $cluster] x y w h
    puts [format "g_spare\[%d\]  %7.2f %6.2f  %4.2f x %4.2f  %s" $cluster $x $y $w $h [region_of $x $y]]
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Every other standard cell within the limit of a cluster centre. Cells that
# the flow added (no unit in their name) are counted together.
set centre_list {}
dict for {cluster centre} $centres {
    lappend centre_list [lrange $centre 0 1]
}
set worst {}
set region_worst {}
set unit_cells {}
set far 0
set worst_cell ""
set worst_distance 0.0
set reached 0
if {[llength $centre_list] > 0} {
    foreach inst [$block getInsts] {
        if {![standard_cell $inst] || [cluster_of $inst] ne "" || ![$inst isPlaced]} continue
        incr reached
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        set nearest Inf
        foreach centre $centre_list {
            lassign $centre centre_x centre_y
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        set name [plain_name $inst]
        set unit [expr {[string first / $name] < 0 ? "(added by the flow)" : [lindex [split $name /] 0]}]
        dict incr unit_cells $unit
        if {![dict exists $worst $unit] || [dict get $worst $unit] < $nearest} {
            dict set worst $unit $nearest
        }
        set region [region_of $x $y]
        if {![dict exists $region_worst $region] || [dict get $region_worst $region] < $nearest} {
            dict set region_worst $region $nearest
        }
        if {$nearest > $reach_limit_um} {
            incr far
        }
        if {$nearest > $worst_distance} {
            set worst_distance $nearest
            set worst_cell [format "%s at %.2f %.2f" $name $x $y]
        }
    }
}

puts ""
puts "Largest distance from a cell of each unit to the nearest cluster centre"
puts ""
puts [format "%-24s %8s %12s" "Unit" "Cells" "Distance um"]
foreach unit [lsort [dict keys $worst]] {
    puts [format "%-24s %8d %12.2f" $unit [dict get $unit_cells $unit] [dict get $worst $unit]]
}
puts ""
puts "Largest distance from a cell of each region to the nearest cluster centre"
puts ""
puts [format "%-20s %12s" "Region" "Distance um"]
foreach region {"West end" "Bank A channels" "Bank A north band" "Centre" "Bank B channels" "Bank B north band" "East end"} {
    if {[dict exists $region_worst $region]} {
        puts [format "%-20s %12.2f" $region [dict get $region_worst $region]]
    }
}
puts ""
judge [expr {$reached > 0 && $far == 0}] \
    [format "every one of %d placed standard cells within %.0f um of a cluster centre (%d beyond, largest %.2f um, %s)" \
         $reached $reach_limit_um $far $worst_distance $worst_cell]

# ----------------------------------------------------------------------------
# Ties, loads and attributes
# ----------------------------------------------------------------------------
# The driver of a net: {inst pin}, {port name} or {}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    return {}
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# True if an output pin of the instance is on a net
proc buffer_drives_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Loads of a net through buffers: {kind pin} entries
proc loads_through_buffers {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [cluster_of $inst] eq ""} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[loads_through_buffers $output]
            }
        } else {
            lappend found [list $inst [[$iterm getMTerm] getName]]
        }
    }
    return $found
}

# A scan load: a flop's SI, a lockup latch's D or a scan output
proc scan_load {load} {
    lassign $load inst pin
    if {$inst eq "port"} {
        return [string match scan_out* $pin]
    }
    set master [[$inst getMaster] getName]
    return [expr {($pin eq "SI" && [string match SDFH* $master]) ||
                  ($pin eq "D" && [string match DLL* $master])}]
}

# The source of a scan input through buffers: a flop's QN, a lockup latch's
# Q or a scan input port
proc scan_source {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {[llength $driver] == 0} {
            return 0
        }
        lassign $driver inst pin
        if {$inst eq "port"} {
            return [string match scan_in* $pin]
        }
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [expr {$pin eq "QN"}]
        }
        if {[string match DLL* $master]} {
            return [expr {$pin eq "Q"}]
        }
        if {![is_buffer $inst]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# The clock port at the root of a clock net, through gates and buffers
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {[llength $driver] == 0} {
            return ""
        }
        set inst [lindex $driver 0]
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

# The tree exists once the tree builder has added its buffers
set tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set tree_built 1
        break
    }
}

set not_fixed {}
set not_protected {}
set untied {}
set loaded {}
set unclocked {}
set unchained {}
dict for {cluster members} $clusters {
    foreach inst $members {
        set master [[$inst getMaster] getName]
        set name [plain_name $inst]
        set flop [string match SDFH* $master]
        if {![$inst isFixed]} {
            lappend not_fixed $name
        }
        if {!$flop && ![$inst isDoNotTouch]} {
            lappend not_protected $name
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$flop && $pin ne "D"} continue
                set driver [expr {$net eq "NULL" ? {} : [net_driver $net]}]
                if {[llength $driver] != 2 || [lindex $driver 0] eq "port" ||
                    ![string match TIELO* [[[lindex $driver 0] getMaster] getName]] ||
                    [cluster_of [lindex $driver 0]] ne $cluster || ![$net isDoNotTouch]} {
                    lappend untied "$name/$pin"
                }
            } elseif {[$iterm isOutputSignal]} {
                if {$net eq "NULL"} {
                    if {$flop} {
                        lappend unchained $name
                    }
                    continue
                }
                set loads [loads_through_buffers $net]
                if {[string match TIELO* $master]} {
                    foreach load $loads {
                        if {[lindex $load 0] eq "port" || [cluster_of [lindex $load 0]] ne $cluster} {
                            lappend loaded "$name/$pin"
                            break
                        }
                    }
                } elseif {$flop} {
                    set scan_loads 0
                    foreach load $loads {
                        if {[scan_load $load]} {
                            incr scan_loads
                        } else {
                            lappend loaded "$name/$pin"
                        }
                    }
                    if {$scan_loads != 1} {
                        lappend unchained $name
                    }
                } elseif {[llength $loads] > 0} {
                    lappend loaded "$name/$pin"
                }
            }
        }
        if {$flop} {
            set clock_net [[$inst findITerm CLK] getNet]
            set leaf 1
            if {$clock_net eq "NULL" || [clock_root $clock_net] ne "core_clk"} {
                set leaf 0
            } elseif {$tree_built} {
                # A leaf net is driven by a tree buffer and feeds no buffer
                # that drives a net. The tree builder's dummy loads
                # (clkload*) are buffers with an open output: they end the
                # tree on that net and do not make it a branch.
                set driver [net_driver $clock_net]
                if {[llength $driver] != 2 || [lindex $driver 0] eq "port"} {
                    set leaf 0
                } else {
                    foreach iterm [$clock_net getITerms] {
                        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]] &&
                            [buffer_drives_net [$iterm getInst]]} {
                            set leaf 0
                        }
                    }
                }
            }
            if {!$leaf} {
                lappend unclocked $name
            }
            set scan_input [[$inst findITerm SI] getNet]
            if {$scan_input eq "NULL" || ![scan_source $scan_input]} {
                lappend unchained $name
            }
        }
    }
}

proc first_few {names} {
    return [join [lrange $names 0 3] " "]
}
set unchained [lsort -unique $unchained]
set loaded    [lsort -unique $loaded]

puts ""
judge [expr {[llength $not_fixed] == 0}] \
    "every spare cell fixed ([llength $not_fixed] not: [first_few $not_fixed])"
judge [expr {[llength $not_protected] == 0}] \
    "every spare logic and tie cell dont-touch ([llength $not_protected] not: [first_few $not_protected])"
judge [expr {[llength $untied] == 0}] \
    "every spare input on a dont-touch tie net of its own cluster ([llength $untied] not: [first_few $untied])"
judge [expr {[llength $loaded] == 0}] \
    "every spare output open, flops feeding only their chain ([llength $loaded] loaded: [first_few $loaded])"
judge [expr {[llength $unclocked] == 0}] \
    [format "every spare flop clocked from %s ([llength $unclocked] not: [first_few $unclocked])" \
         [expr {$tree_built ? "a leaf of the core tree" : "core_clk, before the tree"}]]
judge [expr {[llength $unchained] == 0}] \
    "every spare flop on a scan chain, from a scan source to one scan load ([llength $unchained] not: [first_few $unchained])"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts ""
if {$failures > 0} {
    puts "SPARE-CELLS FAIL: $failures misses"
    exit 1
}
puts "SPARE-CELLS PASS"
exit 0
