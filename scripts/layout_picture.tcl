# ============================================================================
# layout_picture.tcl - picture of a placed or routed database
# ============================================================================

read_db $::env(PICTURE_DB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# One highlight group for each unit, so that the regions can be read
set group 0
foreach pattern {correlator/columns* correlator/* precompensation/* repetition/* g_lane* alignment/* peaks/* registers/*} {
  select -type Inst -name $pattern -highlight $group
  incr group
}

save_image -width 2400 $::env(PICTURE_PNG)
