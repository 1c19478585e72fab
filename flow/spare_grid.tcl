# ============================================================================
# spare_grid.tcl - target points of the spare-cell clusters
# ============================================================================

# Returns one {x y place} entry for each cluster, in database units, sorted
# west to east and then south to north. place is grid, channel or beside.
# The grid has one point at the centre of each of 12 by 4 equal core tiles.
# A point on a 256x128 macro is dropped, because the pin-edge channels of its
# bank get clusters of their own, three in each channel at 1/6, 1/2 and 5/6
# of the macro height. A point on any other macro stays, and its cluster is
# placed beside that macro.
proc spare_cluster_points {block} {
    set grid_columns 12
    set grid_rows    4

    set core   [$block getCoreArea]
    set tile_w [expr {double([$core dx]) / $grid_columns}]
    set tile_h [expr {double([$core dy]) / $grid_rows}]

    set bank_macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            lappend bank_macros [list [[$inst getBBox] xMin] $inst]
        }
    }
    set bank_macros [lsort -integer -index 0 $bank_macros]

    # Grid points
    set points {}
    for {set column 0} {$column < $grid_columns} {incr column} {
        for {set row 0} {$row < $grid_rows} {incr row} {
            set x [expr {round([$core xMin] + ($column + 0.5) * $tile_w)}]
            set y [expr {round([$core yMin] + ($row + 0.5) * $tile_h)}]
            set covered 0
            set place grid
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock]} continue
                set box [$inst getBBox]
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
                if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
                    set covered 1
                } else {
                    set place beside
                }
            }
            if {!$covered} {
                lappend points [list $x $y $place]
            }
        }
    }

    # Pin-edge channels: the pins of a mirrored macro face those of the
    # upright macro east of it
    for {set index 1} {$index < [llength $bank_macros]} {incr index} {
        set west_macro [lindex $bank_macros [expr {$index - 1}] 1]
        set east_macro [lindex $bank_macros $index 1]
        if {[$west_macro getOrient] ne "MY" || [$east_macro getOrient] ne "R0"} continue
        set west [$west_macro getBBox]
        set east [$east_macro getBBox]
        set x [expr {([$west xMax] + [$east xMin]) / 2}]
        foreach share {1 3 5} {
            set y [expr {round([$west yMin] + $share * [$west getDY] / 6.0)}]
            lappend points [list $x $y channel]
        }
    }

    return [lsort -integer -index 0 [lsort -integer -index 1 $points]]
}
