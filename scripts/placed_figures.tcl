# ============================================================================
# placed_figures.tcl - cell counts, utilization and Vt share of a database
# ============================================================================

read_db $::env(FIGURES_DB)
set block [ord::get_db_block]

# Cells per unit
set units {}
set total 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set physical 0
set unit_x {}
set unit_y {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    incr physical
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  incr total
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set name [string map {\\ ""} [$inst getName]]
  set path [split $name /]
  set unit [lindex $path 0]
  if {[llength $path] == 1} {
    set unit "(top level)"
  } elseif {$unit eq "correlator" && [string match columns* [lindex $path 1]]} {
    set unit "correlator/[lindex $path 1]"
  }
  dict incr units $unit
  lassign [$inst getLocation] x y
  dict lappend unit_x $unit [expr {$x / 1000.0}]
  dict lappend unit_y $unit [expr {$y / 1000.0}]
}

# Where each unit's cells lie: x from the 10th to the 90th percentile, and
# the mean y, in um
proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}
puts [format "  %-28s %7s %17s %8s" unit cells "x 10% to 90%" "mean y"]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  set xs [dict get $unit_x $unit]
  set ys [dict get $unit_y $unit]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  puts [format "  %-28s %7d %7.1f to %7.1f %8.1f" $unit $count \
    [percentile $xs 0.1] [percentile $xs 0.9] $mean_y]
}

# Totals
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "cells %d (taps and other physical cells %d)" $total $physical]
puts [format "SLVT share %.1f%%" [expr {100.0 * $slvt / $total}]]
puts [format "core %.1f x %.1f um" [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
