# ============================================================================
# readback_lef.tcl - abstract read with the kit's technology LEF
# ============================================================================
#
# openroad -no_init -exit scripts/handoff/readback_lef.tcl. Environment:
#   HANDOFF_LEF      abstract to read (default the hand-off LEF)
#   HANDOFF_NETLIST  netlist whose ports the abstract must carry (default
#                    the hand-off netlist)
# and HANDOFF_OUT as in common.tcl. Exits 1 on any message of the reader or
# on a pin, supply or obstruction that does not match.

source [file join [file dirname [info script]] common.tcl]

set lef [require_file [handoff_env HANDOFF_LEF [view_file lef]] "abstract"]
set netlist [handoff_env HANDOFF_NETLIST [view_file netlist]]
set tech_lef [require_file $flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef "technology LEF"]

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
# Read
# ----------------------------------------------------------------------------
utl::redirectStringBegin
read_lef $tech_lef
read_lef $lef
set messages [message_lines [utl::redirectStringEnd]]
foreach line $messages {
    puts "reader: $line"
}
judge [expr {[llength $messages] == 0}] "the technology LEF and [file tail $lef] read without a warning or error"

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    handoff_error "$lef defines no macro $design"
}
judge [expr {[$master getType] eq "BLOCK"}] "$design is of class [$master getType]"
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "size %.3f by %.3f um" \
    [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]

# ----------------------------------------------------------------------------
# Signal pins against the netlist's ports
# ----------------------------------------------------------------------------
set ports [netlist_ports $netlist]
set pins {}
set pin_layers {}
foreach term [$master getMTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set layers {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                lappend layers [$layer getName]
            }
        }
    }
    dict set pins $name [string tolower [$term getIoType]]
    foreach layer [lsort -unique $layers] {
        dict incr pin_layers $layer
    }
    if {[llength $layers] == 0} {
        puts "FAIL  pin $name has no shape"
        incr failures
    }
}

set missing {}
set turned {}
dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
        lappend missing $name
    } elseif {[dict get $pins $name] ne $direction} {
        lappend turned $name
    }
}
set extra {}
foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
        lappend extra $name
    }
}
judge [expr {[llength $missing] == 0}] "every one of the netlist's [dict size $ports] ports has a pin (missing: [llength $missing] [lrange $missing 0 4])"
judge [expr {[llength $extra] == 0}] "no pin outside the netlist's ports (extra: [llength $extra] [lrange $extra 0 4])"
judge [expr {[llength $turned] == 0}] "every pin has its port's direction (turned: [llength $turned] [lrange $turned 0 4])"
dict for {layer count} $pin_layers {
    puts "signal pins on $layer: $count"
}

# ----------------------------------------------------------------------------
# Supply pins and obstructions
# ----------------------------------------------------------------------------
foreach {name use} {VDD POWER VSS GROUND} {
    set term [$master findMTerm $name]
    if {$term eq "NULL"} {
        judge 0 "$name is a pin"
        continue
    }
    set counts {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            dict incr counts [[$box getTechLayer] getName]
        }
    }
    judge [expr {[$term getSigType] eq $use}] "$name is of use [$term getSigType]"
    judge [expr {[lsort [dict keys $counts]] eq {M8 M9}}] "$name has straps on M8 and M9 alone ([join [lmap {layer count} $counts { list $count on $layer }] {, }])"
}

set obstructed {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
        lappend obstructed [$layer getName]
    }
}
set obstructed [lsort -unique $obstructed]
judge [expr {$obstructed eq {M1 M2 M3 M4 M5 M6 M7}}] "obstructions on [join $obstructed {, }], the signal layers M1 to M7"

if {$failures > 0} {
    puts "READBACK FAIL: $failures checks of [file tail $lef] failed"
    exit 1
}
puts "READBACK PASS: [file tail $lef]"
