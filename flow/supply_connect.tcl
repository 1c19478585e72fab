# ============================================================================
# supply_connect.tcl - every cell's supply pins on VDD and VSS
# ============================================================================
#
# global_connect leaves the supply pins of a dont-touch instance alone, and
# the spare cells are dont-touch from the floorplan on (flow/keep_spares.tcl).
# On run 19's routed block sign-off's grid check found the 2,688 supply pins
# of the 1,344 spare logic and tie cells on no net; on that run's placed
# block, global_connect left the same 2,688 pins open, and none once the
# mark was lifted. The mark is lifted for the connection and set again.

# Supply pins on no net, {count first_names}
proc supply_pins_left {} {
    set count 0
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] ne "NULL"} continue
            incr count
            if {[llength $names] < 5} {
                lappend names [$iterm getName]
            }
        }
    }
    return [list $count $names]
}

proc connect_supplies {} {
    set marked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend marked $inst
        }
    }
    global_connect
    foreach inst $marked {
        $inst setDoNotTouch 1
    }
    check_supplies "after global_connect ([llength $marked] dont-touch cells lifted for it)"
}

proc check_supplies {when} {
    lassign [supply_pins_left] count names
    if {$count > 0} {
        error "supply pins on no net $when: $count ([join $names {, }] ...)"
    }
    puts "Supply pins: every cell's supply pins on a net $when"
}
