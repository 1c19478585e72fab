# ============================================================================
# floorplan.tcl - macro banks and pin placement of the strip
# ============================================================================
#
# Sourced by the floorplan stage once the outline is set from DIE_AREA and
# CORE_AREA. All objects are found by query.

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round a coordinate down to a grid that starts at origin
proc snap {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Instance names of a macro master, as the database spells them
proc macro_names {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# Place the named ports in one row along an edge. The row is centred at
# centre (x on north and south, y on west), with the first name at the low end.
proc place_pin_row {names edge centre pitch layer} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set count [llength $names]
    set index 0
    foreach name $names {
        set offset [expr {($index - ($count - 1) / 2.0) * $pitch}]
        switch $edge {
            north {
                set location [list [expr {$centre + $offset}] [microns [$die yMax]]]
                set size     {0.024 0.192}
            }
            south {
                set location [list [expr {$centre + $offset}] [microns [$die yMin]]]
                set size     {0.024 0.192}
            }
            west {
                set location [list [microns [$die xMin]] [expr {$centre + $offset}]]
                set size     {0.192 0.024}
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

# Port names matching a pattern, in bit order, with one name moved to the
# middle of the list
proc port_group {patterns middle} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    set names [lsort -dictionary $names]
    if {$middle ne ""} {
        set names [lsearch -all -inline -exact -not $names $middle]
        set names [linsert $names [expr {[llength $names] / 2}] $middle]
    }
    return $names
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_w  [microns [$core dx]]
set core_h  [microns [$core dy]]
set die_w   [microns [$die dx]]

# ============================================================================
# Outline
# ============================================================================
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization %.1f%%" \
    $cell_area $macro_area $core_w $core_h \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# ============================================================================
# Repetition buffer banks
# ============================================================================
set macro_master [[ord::get_db] findMaster fakeram_256x128]
set macro_w      [microns [$macro_master getWidth]]
set macro_h      [microns [$macro_master getHeight]]
set halo         $::env(MACRO_ROWS_HALO_X)
set site_w       0.054

if {$core_h < $macro_h + 10.0} {
    utl::error FLW 1 "core height $core_h um leaves no north band above the macros"
}

# Channel between the pin edges of a pair. It holds both macros' read
# registers, about five hold buffers for every input pin (the macros need
# 50 ps of hold at every corner) and their two clock gates, filled to half.
set inputs  0
set outputs 0
foreach mterm [$macro_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
        incr outputs
    } else {
        incr inputs
    }
}
set pair_cell_area [expr {2 * $outputs * [master_area SDFHx1_ASAP7_75t_L] \
                        + 2 * $inputs * 5 * [master_area BUFx2_ASAP7_75t_L] \
                        + 2 * [master_area ICGx1_ASAP7_75t_R]}]
set channel  [expr {2 * $halo + $pair_cell_area / (0.5 * $macro_h)}]
set channel  [expr {ceil($channel / $site_w) * $site_w}]
set back_gap [expr {2 * $halo}]

# Macro 4g+s holds repetition slot s of beam group g. Each bank stands as
# two pairs, the west macro of a pair mirrored so that both pin edges face
# the channel between them.
set macros [lsort -dictionary [macro_names fakeram_256x128]]
if {[llength $macros] != 8} {
    utl::error FLW 2 "expected eight fakeram_256x128 macros, found [llength $macros]"
}

set bank_w [expr {4 * $macro_w + 2 * $channel + $back_gap}]
set bank_centres {0.27 0.73}

foreach group {0 1} {
    set bank_x [expr {$core_lx + [lindex $bank_centres $group] * $core_w - $bank_w / 2}]
    set bank_x [snap $bank_x $core_lx $site_w]
    set slot_x [list \
        $bank_x \
        [expr {$bank_x + $macro_w + $channel}] \
        [expr {$bank_x + 2 * $macro_w + $channel + $back_gap}] \
        [expr {$bank_x + 3 * $macro_w + 2 * $channel + $back_gap}]]
    foreach slot {0 1 2 3} orientation {MY R0 MY R0} {
        set name [lindex $macros [expr {4 * $group + $slot}]]
        place_macro -macro_name $name -location [list [lindex $slot_x $slot] $core_ly] \
            -orientation $orientation
    }
}
puts [format "Banks: %.2f um wide, channels %.2f um, pairs %.2f um apart" $bank_w $channel $back_gap]

# ============================================================================
# Report queue macro
# ============================================================================
# South edge, just east of the report pins, with its pin edge facing west to
# the report queue at the centre
set south_pitch 0.384
set south_names [port_group {frame_pulse core_clk core_rst_n rpt_valid rpt_ready rpt_data[*]} core_clk]
set centre_x    [expr {[microns [$die xMin]] + $die_w / 2}]
set report_edge [expr {$centre_x + [llength $south_names] * $south_pitch / 2 + 2.0}]

set report_macro [lindex [macro_names fakeram7_128x64] 0]
place_macro -macro_name $report_macro -location [list [snap $report_edge $core_lx $site_w] $core_ly] \
    -orientation R0

# Fix every macro before global placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ============================================================================
# Pins
# ============================================================================
# Lane N at the PCS's lane position, x = (2N+1)W/8, with its clock in the
# middle of the group
foreach lane {0 1 2 3} {
    set names [port_group [list lane${lane}_*] lane${lane}_clk]
    set x [expr {[microns [$die xMin]] + (2 * $lane + 1) * $die_w / 8}]
    place_pin_row $names north $x 0.384 M5
}

# Frame pulse, report and core clock at the south centre, the clock in the
# middle
place_pin_row $south_names south $centre_x $south_pitch M5

# APB in the upper half of the west end, test in the lower half
set die_ly [microns [$die yMin]]
set die_h  [microns [$die dy]]
place_pin_row [port_group {apb_*} apb_clk] west [expr {$die_ly + 0.62 * $die_h}] 0.288 M4

set test_names [list scan_en]
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
    lappend test_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $test_names west [expr {$die_ly + 0.25 * $die_h}] 0.288 M4
