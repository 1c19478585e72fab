# ============================================================================
# config.mk - OpenROAD-flow-scripts settings of the ashtabula block
# ============================================================================
#
# Sections follow the stages of the flow. flow.mk redoes a stage when the
# text of this file up to the end of that stage's section changes, so a
# setting belongs in the section of the first stage that reads it.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PROJECT_ROOT

# ----------------------------------------------------------------------------
# Design, kit and corners
# ----------------------------------------------------------------------------
export PLATFORM          = asap7
export DESIGN_NAME       = ashtabula
export DESIGN_NICKNAME   = ashtabula
export WORK_HOME         = $(PROJECT_ROOT)/build/flow
export NUM_CORES         = 8

# LVT first: flops and clock buffers take the first Vt named
export ASAP7_USE_VT      = LVT RVT SLVT

export SRAM_LEF_DIR      = $(FLOW_HOME)/platforms/asap7/lef
export SRAM_LIB_DIR      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export ADDITIONAL_LEFS   = $(SRAM_LEF_DIR)/fakeram_256x128.lef \
                           $(SRAM_LEF_DIR)/fakeram7_128x64.lef
export ADDITIONAL_LIBS   = $(SRAM_LIB_DIR)/fakeram_256x128.lib \
                           $(SRAM_LIB_DIR)/fakeram7_128x64.lib

# The macros have a typical view only, so every corner reads it. The hold
# sessions from the global route on time the typical corner as well
# (flow.mk gives them CORNERS = slow typical fast), since sign-off judges
# hold there too; the tree stage times SS and FF.
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export SDC_FILE          = $(PROJECT_ROOT)/constraints/ashtabula_func.sdc
export ASHTABULA_SDC     = $(SDC_FILE)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
RTL_DIR = $(PROJECT_ROOT)/rtl

RTL_PACKAGES = $(RTL_DIR)/ashtabula_pkg.sv $(RTL_DIR)/twiddle_pkg.sv

# Packages first, then every module in any order
export VERILOG_FILES = $(RTL_PACKAGES) \
                       $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(RTL_DIR)/*.sv)))

export SYNTH_HDL_FRONTEND      = slang

# Every flop keeps the name and encoding of its RTL register, so that the
# comparison with the RTL partners registers by name
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl

# Every module keeps its name, so that cells of one combiner column can be
# found by query and read per column
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Plain adders and ABC's delay script without Yosys's own ABC pass: the stock
# adder cells left wide products far short of the core period
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 904

# The pre-compensation's sine table is a 512-word ROM, which becomes gates
export SYNTH_MEMORY_MAX_BITS   = 8192

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline frozen at RTL freeze, where the synthesized cells and the nine
# macros filled the core at 54%, 4:1, with a margin of 2 um. Derived from the
# synthesized area again, it grew by 334 um2 with the spare cells and broke
# the die area limit (48,503 um2), so it is given here.
export DIE_AREA           = 0 0 432.989 111.247
export CORE_AREA          = 2.052 2.16 430.974 109.08

# Spare cells dont-touch, so that dead-logic removal keeps them
export PRE_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/keep_spares.tcl

# Pins and macros
export FOOTPRINT_TCL      = $(PROJECT_ROOT)/flow/floorplan.tcl

# Scan flops replace the plain flops before any placement
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan/swap_flops.tcl

# Rows stop this far from every macro edge
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0

export PDN_TCL            = $(PROJECT_ROOT)/flow/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY      = 0.64

# The timing-driven mode's trial repairs stalled for over 25 minutes in wire
# estimates of nets with thousands of pins. Placement follows wirelength and
# routability, and timing is repaired once the clock tree stands.
export GPL_TIMING_DRIVEN  = 0

# Spare clusters are fixed at their points (flow/place_spares.tcl), then
# chains are stitched on a first placement, before timing-driven placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan/stitch_chains.tcl

export SETUP_SLACK_MARGIN = 0

# Slew repair aims 20% below the limit. Run 8, repaired on estimated wires,
# left 148 pins up to 0.43 ns against 0.32 ns on extracted ones.
export SLEW_MARGIN        = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock wire estimate on M5, SRAM clock pins off the tree while it is built
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/pre_cts.tcl

# Strong LVT clock buffers only, so that SLVT is left to the data paths. With
# x4 and x8 in the list as well, the tree came out 50 ps deeper and 25 ps
# wider at the slow corner.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Timing repair waits for the constraints on the built tree
export SKIP_CTS_REPAIR_TIMING = 1

# Every scan hop is a bare QN to SI wire: 29 ps of clock-to-output at the
# fast corner against 10 ps of hold uncertainty and up to 13 ps of hold time.
# At a margin of 15 ps nearly every hop took a buffer, hold repair stopped at
# its cap of 20% of the instances, and the skewed gated branches were left
# 69 ps short. 5 ps covers the drift from estimated to extracted wires.
export HOLD_SLACK_MARGIN      = 5
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/post_cts.tcl

# The frame inputs' minimum input delay is lowered by this in the repair
# after the tree (ps). On run 8 the placement estimate put the mean core
# arrival 35 ps above the extracted figure, and these inputs missed hold by
# up to 16 ps.
export HOLD_INPUT_MARGIN      = 30

# Hold sessions time each input from the worst reference pin that sign-off
# can pick (flow/hold_reference.tcl), among the register clock pins within
# this many ps of the mean arrival at every corner. Sign-off picks the pin
# nearest the mean on its own extraction, which moves single sinks against
# the flow's estimate by a few ps.
export HOLD_REFERENCE_WINDOW  = 5

# Hold in scan shift is repaired in a session of its own after the tree
# stage (flow/shift_hold.tcl). With the chains ordered by leaf, 6,153 hops
# had 10 to 15 ps of hold slack on the placement estimate, so the margin of
# run 10 (15 ps) would buffer them all. The inputs get their own margin,
# the 35 ps that run 10's lane inputs drifted by to the extracted wires.
# Timed as the hold sessions now time them, release 1.0's tree-stage block
# already showed its sign-off misses within 2.6 ps (scan_in[5] -22.9, -24.9
# and -25.8 ps at SS, TT and FF, against -22.2, -27.5 and -27.4 ps signed
# off), but 305 input endpoints were under zero at SS against sign-off's
# 615, so the lane inputs' own drift is larger and the 35 ps stay.
export ASHTABULA_SHIFT_SDC     = $(PROJECT_ROOT)/constraints/ashtabula_shift.sdc
export SHIFT_HOLD_SLACK_MARGIN = 5
export SHIFT_HOLD_INPUT_MARGIN = 35

# Clock window repair at the end of the tree stage (flow/tree_clock_window.tcl),
# ahead of the shift session: tree cells swapped between threshold variants
# on the tree stage's estimate until each balanced tree's sinks lie within
# this many ps at SS, in at most TREE_CLOCK_ROUNDS rounds, with the clock ECO's
# setup reserve. Run 18's core tree read 128.2 ps there and 122.1 ps on the
# final report's extraction. On run 19 the session took the window from
# 128.4 to 92.0 ps on the estimate, and its routed block still read
# 114.5 ps extracted before the ECO (other branches early and late there),
# with the core mean at 368.7 ps after the ECO, over the 365 ps target
# (run 18, without the session: 362.3 ps); kept for the next run to judge.
export TREE_CLOCK_NAMES          = core_clk lane0_clk lane1_clk lane2_clk lane3_clk
export TREE_CLOCK_WINDOW         = 70
export TREE_CLOCK_SETUP_RESERVE  = 10
export TREE_CLOCK_ROUNDS         = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals on M2 to M7 (set with the corners above), M8 and M9 carry only the
# grid. ASAP7 has no antenna rules, so each repair finds nothing to mend.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Hold repair on global-route wires keeps a wider margin than after the tree,
# in a bounded number of passes. Run 9 repaired at 5 ps here and missed by
# up to 4.1 ps at FF on extracted wires, a drift of 9.1 ps, the largest on
# record. On release 1.0's global-route block the only functional miss that
# sign-off found (side_held[92], -4.0 ps at FF) reads -3.9 ps, which this
# repair could not mend; it is left to the swap step. The frame inputs keep
# the tree stage's 30 ps, which release 1.0 carried here in the written SDC
# and with which they never missed.
export PRE_GLOBAL_ROUTE_TCL    = $(PROJECT_ROOT)/flow/pre_global_route.tcl
export ROUTE_HOLD_SLACK_MARGIN = 10

# Every hold session on the global route's wires (the route stage's repair,
# the shift session and the route gate) widens the constraints' clock-path
# derates of 0.95 and 1.05 by this fraction (flow/hold_clock_derate.tcl).
# On run 18's block, the drift of hold slack from the global route to the
# flow's extraction at FF was at worst -15.8 ps (registers) and -23.9 ps
# (scan hops) with the derates as they are, and -8.1 and -11.3 ps with
# 0.05 more; 0.07 gained under 1 ps more. The hops left beyond -8 ps at
# 0.05 (12 at FF) all had 23 ps or more of hold. The widening is not used
# (0): run 19, without it and with the 10 ps margin, passed sign-off's hold
# in both modes at every corner (worst +3.75 ps at FF); with 0.05 the
# route stage's hold repair on run 19's tree stage started from 5,192
# endpoints under the margin (run 19: 2,491) from -63.8 ps, and about
# 16 minutes and 120 iterations in it still read -35.9 ps at a spare
# flop's scan input, when that trial was stopped with the session.
export ROUTE_HOLD_CLOCK_DERATE = 0
export ROUTE_HOLD_INPUT_MARGIN = 30
export ROUTE_HOLD_MAX_PASSES   = 20

# Shift hold again on global-route wires, in its own session. On release
# 1.0's global-route block the worst input (scan_in[5]) and register path
# (lane 2's read_word[27]) read -21.1, -22.3, -26.9 and -9.4 ps at SS, TT,
# FF and FF, against -22.2, -27.5, -27.4 and -8.8 ps signed off: at most
# 5.2 ps of drift. The lane 0 and 3 inputs read -4.5 and -1.2 ps at SS with
# 37 endpoints under zero, where sign-off had 598, so their drift lies
# between about 5 and 18 ps. The inputs keep 15 ps beyond the repair margin
# until a routed block of this flow measures them (make hold-slacks and
# hold-drift).
export ROUTE_SHIFT_HOLD_SLACK_MARGIN = 10
export ROUTE_SHIFT_HOLD_INPUT_MARGIN = 15

# Clock nets are repaired again right after global routing, on its wires
# (flow/route_clock_slew.tcl), to the SDC's clock-path limit less this many
# percent. On run 17b's global route a core tree net read 127.8 ps at SS
# where the tree stage's estimate gave 53.7 ps. On run 18, 5,206 tree pins
# read on its global route and on the flow's extraction of its routed block
# (before the clock ECO): extracted over global route 0.94 at the median,
# 1.00 at the 95% point, but up to 1.27 on the correlator's gated capture
# and side clock nets, where two pins that read 73.2 and 77.7 ps on the
# global route read 92.7 and 90.7 ps extracted. 22% covers that ratio
# (62.4 ps on the global route).
export ROUTE_CLOCK_SLEW_MARGIN = 22

# Slew repair after global routing also buffers any net longer than this.
# In run 10 a read register (SDFHx1) drove 76 um across a macro bank and
# read 0.3304 ns of slew at the slow corner against 0.32 ns.
export ROUTE_MAX_WIRE_LENGTH   = 60

# Clock window repair on the global route's wires, after the clock slew
# repair and before the repairs of the data paths (flow/route_clock_window.tcl):
# each tree within this many ps at SS, in at most ROUTE_CLOCK_ROUNDS rounds.
# Run 22's core window grew by 7.8 ps from the end of the clock slew repair
# to the end of the route stage and by 3.6 ps from there to extraction, so
# the target leaves 14 ps under the clock ECO's 78 ps.
export ROUTE_CLOCK_NAMES       = core_clk lane0_clk lane1_clk lane2_clk lane3_clk
export ROUTE_CLOCK_WINDOW      = 64
export ROUTE_CLOCK_ROUNDS      = 14

# Transition repair once more after the hold repair, aiming this many
# percent under the limit (flow/route_repair.tcl): run 22's scan-enable
# nets read 1.25 to 1.35 times their global-route slew extracted.
export ROUTE_LATE_SLEW_MARGIN  = 30

# The route gate also holds each tree's window on the global route's wires
# to the clock ECO's target, and every pin under the transition limit at SS
# (flow/route_gate_checks.tcl)
export ROUTE_GATE_WINDOW       = 78

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(PROJECT_ROOT)/flow/pre_final_report.tcl

# Clock window ECO (flow/eco/eco_clock.tcl), ahead of the hold swaps: tree
# cells swapped between threshold variants until each balanced tree's sinks
# lie within the target at the slow corner (the specification's 80 ps, less
# 2 ps), keeping a setup reserve on the registers whose timing a swap
# spends. The 6 ps once left for the step from the flow's extraction to
# sign-off's did not show: the own clock report on sign-off's extraction
# read the core window at 72.5 ps after run 18's ECO and 75.9 ps after run
# 19's, the same figures as the ECO's last round on the flow's extraction.
export ECO_CLOCK_NAMES         = core_clk lane0_clk lane1_clk lane2_clk lane3_clk
export ECO_CLOCK_WINDOW        = 78
export ECO_CLOCK_SETUP_RESERVE = 10
# Run 18's routed block started at a window of 122.1 ps on the flow's
# extraction and met the target in the seventh round (72.5 ps) without the
# guards below; with them, ten rounds left it at 74.9 ps. The rounds end
# once the target is met.
export ECO_CLOCK_ROUNDS        = 14
# The ECO comes after the last hold repair, so the registers below a swap
# keep hold slack as timed after it (ps), the first reserve of the list
# while the window allows, the next ones where the guard alone stops the
# ECO (run 18's block: at 91.8 ps with 0 ps; without a guard it met 72.9 ps
# and left a scan hop at -8.7 ps at FF). The swap step mends the misses
# left. A swap to a slower variant may not leave a load pin over the SDC's
# clock-path limit less ECO_CLOCK_SLEW_MARGIN percent (run 18: 92.7 ps at
# SS after such swaps).
export ECO_CLOCK_HOLD_RESERVES = 0 -4 none
export ECO_CLOCK_SLEW_MARGIN   = 5
# Then each tree's mean arrival at SS (the specification's 335 to 365 ps,
# target 350): whole levels near the root go one threshold step at a time
# until the mean lies within the aim, under the same guards
# (flow/clock_window_procs.tcl). Run 19's core tree read 368.7 ps after its
# window ECO, on the flow's extraction and on sign-off's alike; its tree
# reads 390 ps on the tree stage's estimate and has no root padding to give
# back. A mean left outside the limits stops the stage.
export ECO_CLOCK_MEAN_AIM      = 340 360
export ECO_CLOCK_MEAN_LIMITS   = 335 365

# Last hold misses (flow/eco/eco_hold_swap.tcl, shift then func): cells of
# each path under the margin in sign-off's slacks take a slower master of
# the same footprint, the launching cell first, where the functional paths
# through them keep the setup reserve (ps). A miss left under zero stops make.
export ECO_SWAP_MARGIN         = 2
export ECO_SWAP_SETUP_RESERVE  = 10

# Last setup misses (flow/eco/eco_setup_swap.tcl, func, after the hold swaps
# and a fresh slack run of sign-off): cells of each path under the margin
# at SS take a faster master of the same footprint, where the hold slack
# through them stays at the reserve or its value before (ps). Run 24's
# routed block read -29.6 ps at SS on a divider path that the global route's
# estimate had met. A miss left under zero stops make.
export ECO_SETUP_MARGIN        = 2
export ECO_SETUP_HOLD_RESERVE  = 10

# The kit ships no layout of the fakeram macros, so their cells in the GDS
# stay empty
export GDS_ALLOW_EMPTY        = fakeram.*
