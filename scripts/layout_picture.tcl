# ============================================================================
# layout_picture.tcl - instance boxes of a database for the layout picture
# ============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

# Core outline first, then one line per instance with its unit
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Spare clusters as one box each, after the cells
set spare_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_spare\[([0-9]+)\]} $name -> cluster]} {
    if {[dict exists $spare_boxes $cluster]} {
      lassign [dict get $spare_boxes $cluster] low_x low_y high_x high_y
      dict set spare_boxes $cluster [list [expr {min($low_x, [$box xMin])}] [expr {min($low_y, [$box yMin])}] \
                                          [expr {max($high_x, [$box xMax])}] [expr {max($high_y, [$box yMax])}]]
    } else {
      dict set spare_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    continue
  }
  if {[$master getType] ne "CORE" && ![$master isBlock]} {
    continue
  }
  set unit [lindex [split $name /] 0]
  if {[$master isBlock]} {
    set unit macro
  } elseif {$unit eq "correlator" && [string match */columns* $name]} {
    set unit columns
  }
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
dict for {cluster box} $spare_boxes {
  puts $out "spares [join $box { }]"
}
close $out
