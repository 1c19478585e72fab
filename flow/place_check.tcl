# ============================================================================
# place_check.tcl - constraints, placement and supply of the placed block
# ============================================================================
#
# Run in the flow's environment (make place-check). Fails on a constraint
# that matches nothing, an unconstrained endpoint, an illegal macro or cell
# placement and a supply net that does not reach every cell.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
proc check {condition message} {
    global failures
    if {$condition} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

# The lines of a captured report that are warnings or errors
proc complaints {text} {
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^\[?(WARNING|ERROR)|^Warning|^Error} $line]} {
            lappend found $line
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Both modes, read fresh from the repository. In shift mode OpenSTA passes
# no edge through a clock gate whose enable is held at 1, which leaves the
# gated registers unclocked, so there only the clocks and loops are checked.
foreach sdc [list $::env(ASHTABULA_SDC) $::env(PROJECT_ROOT)/constraints/ashtabula_shift.sdc] \
        checks [list {} {-no_clock -loops -generated_clocks -multiple_clock}] {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [complaints [utl::teeStringEnd]]
    check [expr {[llength $messages] == 0}] "[file tail $sdc] reads without a warning ([llength $messages])"

    estimate_parasitics -placement
    utl::teeStringBegin
    check_setup -verbose {*}$checks
    set messages [complaints [utl::teeStringEnd]]
    check [expr {[llength $messages] == 0}] \
        "[file tail $sdc]: check_setup [join $checks] clean ([join [lrange $messages 0 4] {; }])"
}

# Timing of the functional mode at this stage
read_sdc $::env(ASHTABULA_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
utl::teeStringBegin
set placement_error [catch {check_placement -verbose} message]
set messages [complaints [utl::teeStringEnd]]
check [expr {!$placement_error && [llength $messages] == 0}] "placement legal, macros included"

set block [ord::get_db_block]
set core  [$block getCoreArea]
set outside 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
        ![$inst isFixed]} {
        incr outside
    }
}
check [expr {$outside == 0}] "every macro fixed inside the core ($outside not)"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
    set grid_error [catch {check_power_grid -net $net} message]
    check [expr {!$grid_error}] "$net grid reaches every cell and macro"
}

if {$failures > 0} {
    puts "place check: $failures failed"
    exit 1
}
puts "place check: all passed"
