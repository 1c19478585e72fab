# ============================================================================
# keep_spares.tcl - spare cells kept through dead-logic removal
# ============================================================================

# The floorplan stage starts by removing every cell that drives nothing, and
# in a trial it took all 1,344 logic cells and flops of the 48 spare
# clusters, leaving only their tie cells. Every cell of a cluster is set
# dont-touch first. The scan swap clears it on the flops that it replaces,
# and flow/place_spares.tcl sets the attributes that the cells keep.

set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^g_spare\\?\[[0-9]+\\?\]\.spares/} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "Spare cells kept through dead-logic removal: $kept"
