# ============================================================================
# hold_clock_derate.tcl - extra clock-path derate for hold on the global route
# ============================================================================
#
# On run 18 the clock arrived at the core registers 21.9 ps earlier at FF on
# sign-off's kind of extraction than on the global route's wires (median of
# 15,692 sinks), but not by the same amount everywhere: from 6.4 to 32.5 ps,
# 17.6 to 26.5 ps between the 5% and 95% points. A register pair on two
# branches of the tree then drifts apart: correlator/side_held[85] launched
# 27.1 ps earlier and correlator/side_identity[32] captured 7.0 ps earlier,
# and the scan hop between them, 12.9 ps of hold on the global route, read
# -8.7 ps extracted. The drift grows with the clock path that the two ends
# do not share, which is what an early and late derate on clock paths
# charges once the common path's pessimism is removed. So the hold sessions
# on the global route's wires time clock paths with the constraints'
# derates widened by ROUTE_HOLD_CLOCK_DERATE (a fraction, on cell and net
# delays), and judge hold with them; a hop inside one leaf keeps its small
# margin, and only pairs that part high in the tree pay for the drift.
#
# clock_derate_widen {extra}: the constraints' derates of 0.95 and 1.05 on
# clock paths become 0.95 - extra and 1.05 + extra. clock_derate_restore:
# the constraints' derates again, for a setup repair after.

proc clock_derate_widen {extra} {
    if {![string is double -strict $extra] || $extra < 0.0} {
        error "clock derate widening '$extra' is not a fraction of 0 or more"
    }
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early -clock $kind [expr {0.95 - $extra}]
        set_timing_derate -late  -clock $kind [expr {1.05 + $extra}]
    }
    puts [format "Hold: clock-path derates %.3f early and %.3f late" [expr {0.95 - $extra}] [expr {1.05 + $extra}]]
}

proc clock_derate_restore {} {
    clock_derate_widen 0.0
}
