# ============================================================================
# pre_cts.tcl - clock wire estimate and SRAM clock gates off the tree
# ============================================================================

# Clock wires
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and above at about 19. The stock figure builds a tree that is too
# deep and puts the insertion far above its target.
set_wire_rc -clock -layer M5

# Clock gates
# Synthesis leaves every gate at ICGx1 RVT. Its weak output took 190 ps to
# reach an SRAM clock pin and stretched the gated branches, so every gate
# takes the x4 LVT cell of the same function before the tree is built.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr resized
    }
}
puts "Clock gates resized to ICGx4_ASAP7_75t_L: $resized"

# SRAM clock gates
# Each macro's clock comes from its own clock gate. Left on the tree, the
# gates became sinks of a separate macro tree that reached the SRAMs up to
# 300 ps after the registers, and with the macro pins alone taken off, the
# latency balancing delayed the empty gates even more. So the gate's clock
# pin is taken off here, and post_cts.tcl joins it to the nearest leaf net of
# the register tree.
#
# A macro clock pin loads its gate with 25 fF, on which the x4 gate's output
# read 84 ps of slew at the slow corner, so the SRAM gates take the x8 cell.
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set ::sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_net [[$inst findITerm clk] getNet]
    if {$macro_net eq "NULL" || [$macro_net getFirstOutput] eq "NULL"} {
        error "SRAM [$inst getName] has no driven clock net"
    }
    set gate [[$macro_net getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "SRAM [$inst getName] is clocked by [$gate getName], not by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    dict set ::sram_clock_gates [$gate getName] [[$gate_clock getNet] getName]
    $gate_clock disconnect
    $gate swapMaster $sram_gate_master
}
puts "Took [dict size $::sram_clock_gates] SRAM clock gates off the tree, resized to ICGx8DC_ASAP7_75t_L"
