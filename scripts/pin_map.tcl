# ============================================================================
# pin_map.tcl - pin map of the routed block by edge
# ============================================================================

proc check_error {message} {
    puts "CHECK FAIL: $message"
    exit 1
}

proc check_env {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set project_root [file normalize [file join [file dirname [info script]] ..]]

set failures 0
proc judge {condition message} {
    global failures
    if {$condition} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
set database_file [check_env PIN_MAP_DB $project_root/build/flow/results/asap7/ashtabula/base/6_final.odb]
set table_file    [check_env PIN_MAP_FILE $project_root/build/notes/pin_map.rst]

if {![file exists $database_file]} {
    check_error "database '$database_file' not found"
}
set db [odb::dbDatabase_create]
odb::read_db $db $database_file
set chip [$db getChip]
if {$chip eq "NULL"} {
    check_error "'$database_file' holds no design"
}
set block [$chip getBlock]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Demonstration
# ----------------------------------------------------------------------------
# moved_and_missing: rpt_valid's shape is moved 5 um into the die and
# frame_pulse loses its shapes, in memory only. Both must be refused.
set demo [check_env PIN_MAP_DEMO]
if {$demo eq "moved_and_missing"} {
    set moved [$block findBTerm rpt_valid]
    set removed [$block findBTerm frame_pulse]
    if {$moved eq "NULL" || $removed eq "NULL"} {
        check_error "the demonstration found no rpt_valid or frame_pulse port"
    }
    set pin [lindex [$moved getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $moved]
    set step [expr {5 * $dbu}]
    lassign $corners x0 y0 x1 y1
    odb::dbBox_create $pin $layer $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]
    $pin setPlacementStatus PLACED
    foreach pin [$removed getBPins] {
        odb::dbBPin_destroy $pin
    }
    puts "demonstration: rpt_valid moved 5 um north of the south edge, frame_pulse without pin shapes"
} elseif {$demo ne ""} {
    check_error "unknown demonstration $demo"
}

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------
# One record per shape of a signal port: name, bus, bit, direction, edge,
# layer, centre x and y, width and height, all in dbu
set records {}
set bare_ports {}
set off_edge {}
set high_layers {}
set signal_count 0
set supply_shapes [dict create]

set edge_order {north south west east}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set sig_type [$bterm getSigType]
    if {$sig_type eq "POWER" || $sig_type eq "GROUND"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict lappend supply_shapes $name [list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        continue
    }
    incr signal_count

    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set bus $name
        set bit ""
    }

    set shapes 0
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] eq "NONE"} continue
        foreach box [$pin getBoxes] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            set inside [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] \
                           && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
            set edges {}
            if {[$box yMax] == [$die yMax]} { lappend edges north }
            if {[$box yMin] == [$die yMin]} { lappend edges south }
            if {[$box xMin] == [$die xMin]} { lappend edges west }
            if {[$box xMax] == [$die xMax]} { lappend edges east }
            if {!$inside || [llength $edges] != 1} {
                lappend off_edge [format "%s (%s, %s %s to %s %s)" $name $layer \
                    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
                continue
            }
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                lappend high_layers "$name ($layer)"
            }
            lappend records [list $name $bus $bit [string tolower [$bterm getIoType]] [lindex $edges 0] $layer \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [$box getDX] [$box getDY]]
        }
    }
    if {$shapes == 0} {
        lappend bare_ports $name
    }
}

if {$signal_count == 0} {
    check_error "'$database_file' has no signal port"
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# A bus gives one row for each run of bits in index order that share the
# edge, the layer and the shape, stand on one line and step by one pitch.
# Other ports give one row each.
proc along {record} {
    lassign $record name bus bit direction edge layer x y
    return [expr {$edge eq "north" || $edge eq "south" ? $x : $y}]
}

proc across {record} {
    lassign $record name bus bit direction edge layer x y
    return [expr {$edge eq "north" || $edge eq "south" ? $y : $x}]
}

proc same_line {first second} {
    return [expr {[lrange $first 3 5] eq [lrange $second 3 5] \
               && [lrange $first 8 9] eq [lrange $second 8 9] \
               && [across $first] == [across $second]}]
}

# Row: edge, position for sorting, port, direction, layer, x, y, pitch, shape
proc make_row {run} {
    set first [lindex $run 0]
    set last  [lindex $run end]
    lassign $first name bus bit direction edge layer x0 y0 width height
    lassign $last  - - last_bit - - - x1 y1
    set shape "[microns $width] x [microns $height]"
    if {[llength $run] == 1} {
        return [list $edge [along $first] $name $direction $layer [microns $x0] [microns $y0] "" $shape]
    }
    set pitch [microns [expr {abs([along [lindex $run 1]] - [along $first])}]]
    if {$x0 == $x1} {
        set x_text [microns $x0]
    } else {
        set x_text "[microns $x0] to [microns $x1]"
    }
    if {$y0 == $y1} {
        set y_text [microns $y0]
    } else {
        set y_text "[microns $y0] to [microns $y1]"
    }
    set low [expr {min([along $first], [along $last])}]
    return [list $edge $low "$bus\[$last_bit:$bit\]" $direction $layer $x_text $y_text $pitch $shape]
}

set by_bus [dict create]
foreach record $records {
    dict lappend by_bus [lindex $record 1] $record
}

set rows {}
dict for {bus members} $by_bus {
    if {[lindex $members 0 2] eq "" || [llength $members] == 1} {
        foreach record $members {
            lappend rows [make_row [list $record]]
        }
        continue
    }

    # A bit with more than one shape keeps a row for each
    set counts [dict create]
    foreach record $members {
        dict incr counts [lindex $record 2]
    }
    set single {}
    foreach record $members {
        if {[dict get $counts [lindex $record 2]] == 1} {
            lappend single $record
        } else {
            lappend rows [make_row [list $record]]
        }
    }
    set single [lsort -integer -index 2 $single]

    set run {}
    set step ""
    foreach record $single {
        if {[llength $run] == 0} {
            set run [list $record]
            continue
        }
        set previous [lindex $run end]
        set this_step [expr {[along $record] - [along $previous]}]
        set follows [expr {[lindex $record 2] == [lindex $previous 2] + 1 \
                        && [same_line $previous $record] && $this_step != 0 \
                        && ($step eq "" || $this_step == $step)}]
        if {$follows} {
            lappend run $record
            set step $this_step
        } else {
            lappend rows [make_row $run]
            set run [list $record]
            set step ""
        }
    }
    if {[llength $run] > 0} {
        lappend rows [make_row $run]
    }
}

proc row_order {first second} {
    global edge_order
    set a [lsearch -exact $edge_order [lindex $first 0]]
    set b [lsearch -exact $edge_order [lindex $second 0]]
    if {$a != $b} {
        return [expr {$a - $b}]
    }
    return [expr {[lindex $first 1] < [lindex $second 1] ? -1 : [lindex $first 1] > [lindex $second 1]}]
}
set rows [lsort -command row_order $rows]

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# Net, layer, shapes, width, extent across the straps, first and last
# centre, pitch between centres of one net
set supply_rows {}
dict for {net shapes} $supply_shapes {
    set by_layer [dict create]
    foreach shape $shapes {
        dict lappend by_layer [lindex $shape 0] [lrange $shape 1 4]
    }
    dict for {layer boxes} $by_layer {
        set vertical [expr {[lindex $boxes 0 3] - [lindex $boxes 0 1] > [lindex $boxes 0 2] - [lindex $boxes 0 0]}]
        set centres {}
        set widths {}
        set low ""
        set high ""
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$vertical} {
                lappend centres [expr {($x0 + $x1) / 2}]
                lappend widths [expr {$x1 - $x0}]
                set from $y0
                set to $y1
            } else {
                lappend centres [expr {($y0 + $y1) / 2}]
                lappend widths [expr {$y1 - $y0}]
                set from $x0
                set to $x1
            }
            if {$low eq "" || $from < $low} { set low $from }
            if {$high eq "" || $to > $high} { set high $to }
        }
        set centres [lsort -integer -unique $centres]
        set widths [lsort -integer -unique $widths]
        set steps {}
        for {set i 1} {$i < [llength $centres]} {incr i} {
            lappend steps [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
        }
        set steps [lsort -integer -unique $steps]
        if {[llength $steps] == 1} {
            set pitch [microns [lindex $steps 0]]
        } elseif {[llength $steps] == 0} {
            set pitch ""
        } else {
            set pitch "[microns [lindex $steps 0]] to [microns [lindex $steps end]]"
        }
        set axis [expr {$vertical ? "x" : "y"}]
        set span [expr {$vertical ? "y" : "x"}]
        lappend supply_rows [list $net $layer [llength $boxes] [join [lmap w $widths {microns $w}] ", "] \
            "$span [microns $low] to [microns $high]" \
            "$axis [microns [lindex $centres 0]] to [microns [lindex $centres end]]" $pitch]
    }
}
set supply_rows [lsort -index 0 $supply_rows]

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# reStructuredText simple table, columns as wide as their widest entry
proc rst_table {header rows} {
    set widths {}
    foreach title $header {
        lappend widths [string length $title]
    }
    foreach row $rows {
        set index 0
        foreach entry $row {
            if {[string length $entry] > [lindex $widths $index]} {
                lset widths $index [string length $entry]
            }
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set format [join [lmap width $widths {string cat %-${width}s}] "  "]
    set lines [list $rule [string trimright [format $format {*}$header]] $rule]
    foreach row $rows {
        lappend lines [string trimright [format $format {*}$row]]
    }
    lappend lines $rule
    return [join $lines \n]
}

set signal_rows [lmap row $rows {concat [lindex $row 0] [lrange $row 2 end]}]
set signal_table [rst_table {Edge Port Direction Layer "x (um)" "y (um)" "Pitch (um)" "Shape (um)"} $signal_rows]
set supply_table [rst_table {Net Layer Shapes "Width (um)" "Extent (um)" "Centres (um)" "Pitch (um)"} $supply_rows]

puts ""
puts "Pins of $database_file, die [microns [$die dx]] x [microns [$die dy]] um,"
puts "shape centres from the die origin"
puts ""
puts $signal_table
puts ""
puts $supply_table
puts ""

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
judge [expr {[llength $bare_ports] == 0}] \
    "every one of $signal_count signal ports has a pin shape[expr {[llength $bare_ports] ? ", not [join [lrange $bare_ports 0 7] {, }]" : ""}]"
judge [expr {[llength $off_edge] == 0}] \
    "every signal pin shape lies inside the die on exactly one edge[expr {[llength $off_edge] ? ", not [join [lrange $off_edge 0 7] {, }]" : ""}]"
judge [expr {[llength $high_layers] == 0}] \
    "every signal pin at or below M7[expr {[llength $high_layers] ? ", not [join [lrange $high_layers 0 7] {, }]" : ""}]"
set supply_nets [lsort [dict keys $supply_shapes]]
judge [expr {$supply_nets eq {VDD VSS}}] \
    "supply pins on VDD and VSS, found on [expr {[llength $supply_nets] ? [join $supply_nets {, }] : "no net"}]"
set supply_layers [lsort -unique [lmap row $supply_rows {lindex $row 1}]]
judge [expr {$supply_layers eq {M9}}] \
    "every supply pin on M9, found on [expr {[llength $supply_layers] ? [join $supply_layers {, }] : "no layer"}]"

puts ""
if {$failures > 0} {
    puts "PIN-MAP FAIL: $failures misses, no table written"
    exit 1
}

file mkdir [file dirname $table_file]
set channel [open $table_file w]
puts $channel ".. Generated by scripts/pin_map.tcl (make pin-map) from $database_file"
puts $channel ""
puts $channel $signal_table
puts $channel ""
puts $channel $supply_table
close $channel
puts "Table written to $table_file"
puts "PIN-MAP PASS"
exit 0
