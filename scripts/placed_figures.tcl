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
}

puts "unit cells"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts [format "  %-28s %7d" $unit $count]
}

# Totals
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "cells %d (taps and other physical cells %d)" $total $physical]
puts [format "SLVT share %.1f%%" [expr {100.0 * $slvt / $total}]]
puts [format "core %.1f x %.1f um" [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
