# ============================================================================
# layout_picture.tcl - instance boxes of a database for the layout picture
# ============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

# Core outline first, then one line per instance with its unit
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [string map {\\ ""} [$inst getName]]
  set unit [lindex [split $name /] 0]
  if {[$master isBlock]} {
    set unit macro
  } elseif {$unit eq "correlator" && [string match */columns* $name]} {
    set unit columns
  }
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
