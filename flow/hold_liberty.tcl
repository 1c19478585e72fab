# ============================================================================
# hold_liberty.tcl - Liberty of every corner for a hold session
# ============================================================================

# An ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA,
# because the condition on its falling-only arc disables the default arc.
# In shift, where scan_en is held at 1, every gated register would be left
# without a clock, so neither its hold nor its place in the mean arrival
# would be seen. Sign-off reads the kit's sequential Liberty without that
# condition, and so does this session, from copies in the objects folder.

set liberty_copies $::env(OBJECTS_DIR)/hold_liberty
file mkdir $liberty_copies

proc hold_liberty_view {file} {
    global liberty_copies
    if {[file extension $file] ne ".lib"} {
        return $file
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1} mended] == 0} {
        return $file
    }
    # Written under a name of this process and then renamed, so that
    # sessions running side by side never read a half-written copy
    set copy $liberty_copies/[file tail $file]
    set partial $copy.[pid]
    set handle [open $partial w]
    puts -nonewline $handle $mended
    close $handle
    file rename -force $partial $copy
    return $copy
}

define_corners {*}$::env(CORNERS)
foreach liberty_corner $::env(CORNERS) {
    foreach file $::env([string toupper $liberty_corner]_LIB_FILES) {
        read_liberty -corner $liberty_corner [hold_liberty_view $file]
    }
}
