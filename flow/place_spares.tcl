# ============================================================================
# place_spares.tcl - spare-cell clusters packed and fixed at their points
# ============================================================================

# Runs at the start of flow/scan/stitch_chains.tcl, before any placement, so
# that every later placement treats the clusters as obstacles.

source $::env(PROJECT_ROOT)/flow/spare_grid.tcl

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set clusters {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_spare\[([0-9]+)\]\.spares/} $name -> cluster]} {
        dict lappend clusters $cluster $inst
    }
}

set points [spare_cluster_points $block]
if {[dict size $clusters] != [llength $points]} {
    utl::error FLW 40 "[dict size $clusters] spare clusters in the netlist, [llength $points] points in the rule"
}

# ----------------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------------
# Row segments and the fixed cells in them (taps), by the row's lower edge
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_h} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# Free intervals of one row inside a window, or nothing if the row is missing
proc free_intervals {y left right} {
    upvar rows rows taken taken
    if {![dict exists $rows $y]} {
        return {}
    }
    set free {}
    foreach segment [dict get $rows $y] {
        lassign $segment segment_left segment_right
        set low  [expr {max($left, $segment_left)}]
        set high [expr {min($right, $segment_right)}]
        if {$low < $high} {
            lappend free [list $low $high]
        }
    }
    set obstacles {}
    if {[dict exists $taken $y]} {
        set obstacles [lsort -integer -index 0 [dict get $taken $y]]
    }
    foreach obstacle $obstacles {
        lassign $obstacle obstacle_left obstacle_right
        set cut {}
        foreach interval $free {
            lassign $interval low high
            if {$obstacle_right <= $low || $obstacle_left >= $high} {
                lappend cut $interval
                continue
            }
            if {$obstacle_left > $low} {
                lappend cut [list $low $obstacle_left]
            }
            if {$obstacle_right < $high} {
                lappend cut [list $obstacle_right $high]
            }
        }
        set free $cut
    }
    return $free
}

# Cells first fit, widest first, into the rows of a block that lies inside
# one segment of each of its rows. Returns one {inst x y} entry per cell, or
# nothing if they do not fit.
proc pack_block {cells bottom row_count left right} {
    upvar rows rows taken taken row_h row_h
    set spaces {}
    for {set row 0} {$row < $row_count} {incr row} {
        set y [expr {$bottom + $row * $row_h}]
        if {![dict exists $rows $y]} {
            return {}
        }
        set inside 0
        foreach segment [dict get $rows $y] {
            if {[lindex $segment 0] <= $left && [lindex $segment 1] >= $right} {
                set inside 1
            }
        }
        if {!$inside} {
            return {}
        }
        foreach interval [free_intervals $y $left $right] {
            lappend spaces [list $y {*}$interval]
        }
    }
    set placed {}
    foreach entry $cells {
        lassign $entry inst width
        set fitted 0
        for {set index 0} {$index < [llength $spaces]} {incr index} {
            lassign [lindex $spaces $index] y low high
            if {$high - $low >= $width} {
                lappend placed [list $inst $low $y]
                lset spaces $index [list $y [expr {$low + $width}] $high]
                set fitted 1
                break
            }
        }
        if {!$fitted} {
            return {}
        }
    }
    return $placed
}

# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------
# A cluster takes 4 rows of 75 sites (4.05 um), or 5 rows of 60 sites in a
# channel, whose rows are 81 sites wide between their taps. The block
# nearest its point is taken, searched up to 8 um away in every direction.
set row_bottoms [lsort -integer [dict keys $rows]]
set search      [expr {8 * $micron}]
set placed_count 0

for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] point_x point_y place
    if {![dict exists $clusters $index]} {
        utl::error FLW 41 "no spare cluster g_spare\[$index\]"
    }
    if {$place eq "channel"} {
        set sites 60
        set row_count 5
    } else {
        set sites 75
        set row_count 4
    }
    set block_w [expr {$sites * $site_w}]
    set block_h [expr {$row_count * $row_h}]

    set cells {}
    foreach inst [dict get $clusters $index] {
        lappend cells [list $inst [[$inst getMaster] getWidth]]
    }
    set cells [lsort -integer -decreasing -index 1 $cells]

    # Candidate blocks by the distance of their centre from the point
    set candidates {}
    foreach bottom $row_bottoms {
        set dy [expr {$bottom + $block_h / 2 - $point_y}]
        if {abs($dy) > $search} continue
        set first [expr {($point_x - $block_w / 2 - $search) / $site_w}]
        set last  [expr {($point_x - $block_w / 2 + $search) / $site_w}]
        for {set site $first} {$site <= $last} {incr site} {
            set left [expr {$site * $site_w}]
            set dx [expr {$left + $block_w / 2 - $point_x}]
            lappend candidates [list [expr {$dx * $dx + $dy * $dy}] $bottom $left]
        }
    }

    set packed {}
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance bottom left
        set packed [pack_block $cells $bottom $row_count $left [expr {$left + $block_w}]]
        if {[llength $packed] > 0} break
    }
    if {[llength $packed] == 0} {
        utl::error FLW 42 "no free block for spare cluster $index within 8 um of its point"
    }

    # Cells in the row's orientation, fixed, and taken out of the free space
    foreach entry $packed {
        lassign $entry inst x y
        foreach segment [dict get $rows $y] {
            lassign $segment segment_left segment_right orient
            if {$x >= $segment_left && $x < $segment_right} {
                $inst setOrient $orient
            }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
        incr placed_count
    }
    set centre_x [expr {($left + $block_w / 2.0) / $micron}]
    set centre_y [expr {($bottom + $block_h / 2.0) / $micron}]
    puts [format "Spare cluster %2d  %-8s point %7.2f %6.2f  block centre %7.2f %6.2f" $index $place \
              [expr {$point_x / double($micron)}] [expr {$point_y / double($micron)}] $centre_x $centre_y]
}

# ----------------------------------------------------------------------------
# Attributes
# ----------------------------------------------------------------------------
# Logic and tie cells are dont-touch, and so are the tie nets, which keeps
# every repair step from sizing, buffering or splitting them. The flops stay
# free of it, because the tree builder connects their clock pins, and the
# chain stitching, its reorder and hold repair connect their scan pins. Their
# D pins are on dont-touch tie nets.
set protected 0
dict for {cluster members} $clusters {
    foreach inst $members {
        if {[[$inst getMaster] isSequential]} continue
        $inst setDoNotTouch 1
        incr protected
        if {[string match TIELO* [[$inst getMaster] getName]]} {
            [[$inst findITerm L] getNet] setDoNotTouch 1
        }
    }
}
puts "Spare cells: $placed_count placed and fixed in [dict size $clusters] clusters, $protected dont-touch"
