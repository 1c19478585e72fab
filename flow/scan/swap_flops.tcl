# ============================================================================
# swap_flops.tcl - plain flops become SDFH scan flops
# ============================================================================
#
# Runs after the floorplan is initialized. Every DFFHQN becomes the SDFH of
# the same drive and Vt, with SE on scan_en and SI left open for the chain
# stitching. The reset synchronizer flops have an asynchronous reset, for
# which ASAP7 has no scan flop, and stay as they are.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} continue

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    set name        [$inst getName]

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    # A spare flop is dont-touch until here (flow/keep_spares.tcl)
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# ----------------------------------------------------------------------------
# Flops left out
# ----------------------------------------------------------------------------
# The twelve reset synchronizer flops (two in each of six domains) must be
# the only flops without a scan input
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[$master findMTerm SI] ne "NULL" || [$master findMTerm GCLK] ne "NULL"} continue
    lappend kept $inst
}

set unexpected {}
foreach inst $kept {
    if {![string match DFFASRHQN* [[$inst getMaster] getName]] ||
        ![string match *_reset_sync/* [$inst getName]]} {
        lappend unexpected [$inst getName]
    }
}

# The swap took the replaced flops out of the constraints that name them, so
# the constraints are read again
sta::clear_sta
read_sdc $::env(ASHTABULA_SDC)

puts "Scan: $swapped flops swapped to SDFH, [llength $kept] reset synchronizer flops kept"

if {[llength $unexpected] > 0} {
    utl::error FLW 10 "flops without a scan twin: [lrange $unexpected 0 9]"
}
if {[llength $kept] != 12} {
    utl::error FLW 11 "expected 12 reset synchronizer flops, found [llength $kept]"
}
