# ============================================================================
# layout_views.tcl - netlist and abstract of the routed block
# ============================================================================
#
# openroad -no_init -exit scripts/handoff/layout_views.tcl. Environment:
#   HANDOFF_DB   routed database (required)
# and HANDOFF_OUT as in common.tcl.

source [file join [file dirname [info script]] common.tcl]

set database [require_file [handoff_env HANDOFF_DB] "routed database"]
file mkdir $handoff_work
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    handoff_error "$database holds [$block getName], not $design"
}
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Fill, decap and tap cells have no signal pin and no timing arc. The
# netlist serves timing and simulation, so it leaves them out, as the flow's
# own 6_final.v does. Tie cells stay.
set used {}
foreach inst [$block getInsts] {
    dict incr used [$inst getMaster]
}
set physical {}
dict for {master count} $used {
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical [$master getName]
        puts [format "netlist leaves out %-24s %-14s %6d instances" \
            [$master getName] [$master getType] $count]
    }
}
write_verilog -remove_cells $physical [view_file netlist]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
set raw_lef $handoff_work/abstract_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# Supply pins from the M8 and M9 straps
# write_abstract_lef gives VDD and VSS only the grid's own pin shapes, which
# lie on M9, and obstructs M8 and M9 over the whole block. The chip's grid
# joins this block's mesh on both layers, so both layers' straps become the
# supply pins, and the obstructions keep to the signal layers M1 to M7 (the
# implant layers that the tool lists are dropped with M8 and M9).
set strap_layers  {M8 M9}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}

proc supply_pin {block net_name use layers} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        handoff_error "the block has no $net_name net"
    }
    set micron [$block getDbUnitsPerMicron]
    set shapes [dict create]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} continue
            dict lappend shapes $layer [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
                [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
        }
    }
    set lines [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
    foreach layer $layers {
        if {![dict exists $shapes $layer]} {
            handoff_error "$net_name has no strap on $layer"
        }
        lappend lines "      LAYER $layer ;" {*}[dict get $shapes $layer]
        puts [format "%s pin: %3d straps on %s" $net_name [llength [dict get $shapes $layer]] $layer]
    }
    lappend lines "    END" "  END $net_name"
    return $lines
}

set supply_lines [concat \
    [supply_pin $block VDD POWER $strap_layers] \
    [supply_pin $block VSS GROUND $strap_layers]]

set handle [open $raw_lef]
set raw [split [read $handle] "\n"]
close $handle

set lines {}
set skipping ""
set in_obstruction 0
set keep_layer 0
set supplies_written 0
set obstruction_layers {}
foreach line $raw {
    if {$skipping ne ""} {
        if {[string trim $line] eq "END $skipping"} {
            set skipping ""
        }
        continue
    }
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> name]} {
        set skipping $name
        continue
    }
    if {[regexp {^\s*OBS\s*$} $line] || [regexp "^END $design\\s*\$" $line]} {
        if {!$supplies_written} {
            lappend lines {*}$supply_lines
            set supplies_written 1
        }
        set in_obstruction [regexp {^\s*OBS\s*$} $line]
        lappend lines $line
        continue
    }
    if {$in_obstruction} {
        if {[regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set keep_layer [expr {$layer in $signal_layers}]
            if {$keep_layer} {
                lappend obstruction_layers $layer
            }
            if {!$keep_layer} continue
        } elseif {!$keep_layer} {
            continue
        }
    }
    lappend lines $line
}
if {!$supplies_written} {
    handoff_error "no OBS or END $design line in the abstract that write_abstract_lef wrote"
}
if {[lsort $obstruction_layers] ne [lsort $signal_layers]} {
    handoff_error "the tool obstructed [lsort $obstruction_layers], not every layer of $signal_layers"
}
puts "abstract obstructions on [join $obstruction_layers {, }]"

set handle [open [view_file lef] w]
puts -nonewline $handle [join $lines "\n"]
close $handle

puts "HANDOFF PASS: [view_file netlist] and [view_file lef] written"
