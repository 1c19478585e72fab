# ============================================================================
# flow.mk - flow stages and placement checks of the ashtabula block
# ============================================================================
#
# Included by the top Makefile. Each stage saves its database in
# build/flow/results and is redone only when the content of its inputs
# changes: a stamp holds the hashes of those inputs and is rewritten only when
# one of them differs.

flow_dir      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
flow_root     := $(abspath $(flow_dir)/..)
flow_work     := $(flow_root)/build/flow
flow_results  := $(flow_work)/results/asap7/ashtabula/base
flow_stamps   := $(flow_work)/stamps
flow_reports  := $(flow_work)/reports/asap7/ashtabula/base
flow_logs     := $(flow_work)/logs/asap7/ashtabula/base
# odb scripts in Python (no Tcl session)
flow_python   := openroad -python -no_splash

FLOW_HOME ?= /opt/orfs/flow

# The platform's config.mk overwrites DONT_USE_CELLS, so the list is given on
# make's command line. DFFHQx4 has no scan twin. The larger RVT scan flops
# are left out so that no repair sizes a spare flop (SDFHx1, RVT) up inside
# its fixed cluster, as one global-route repair did in run 17b (DPL-0033);
# the block's own flops are LVT. A dont-touch mark can't serve there,
# because the spare flops' scan inputs sit on functional nets, and the
# resizer stops when a buffer must go ahead of a dont-touch pin (RSZ-3006).
flow_dont_use := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* \
                 SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R

flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(flow_dir)/config.mk \
            DONT_USE_CELLS='$(flow_dont_use)'

flow_rtl         = $(wildcard $(flow_root)/rtl/*.sv)
flow_constraints = $(flow_root)/constraints/ashtabula_func.sdc \
                   $(flow_root)/constraints/ashtabula_shift.sdc

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
# $(1) the stage's input files, $(2) the title of the next section of
# config.mk, where the stage's settings end (none for the last stage)
define flow_stamp
	@mkdir -p $(flow_stamps)
	@sha256sum $(1) > $@.new
	@awk -v stop='$(2)' 'stop != "" && $$0 == "# " stop {exit} {print}' $(flow_dir)/config.mk >> $@.new
	@echo 'DONT_USE_CELLS $(flow_dont_use)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-inputs
flow-inputs:

$(flow_stamps)/synth: flow-inputs
	$(call flow_stamp,$(flow_rtl) $(flow_dir)/synth_canonicalize.tcl,Floorplan)

$(flow_stamps)/constraints: flow-inputs
	$(call flow_stamp,$(flow_constraints),Floorplan)

$(flow_stamps)/floorplan: flow-inputs
	$(call flow_stamp,$(flow_dir)/keep_spares.tcl $(flow_dir)/floorplan.tcl $(flow_dir)/pdn.tcl \
	    $(flow_dir)/supply_connect.tcl $(flow_dir)/scan/swap_flops.tcl,Placement)

$(flow_stamps)/place: flow-inputs
	$(call flow_stamp,$(flow_dir)/place_spares.tcl $(flow_dir)/spare_grid.tcl \
	    $(flow_dir)/scan/stitch_chains.tcl,Clock tree)

$(flow_stamps)/cts: flow-inputs
	$(call flow_stamp,$(flow_dir)/pre_cts.tcl $(flow_dir)/post_cts.tcl \
	    $(flow_dir)/join_sram_clocks.tcl $(flow_dir)/split_long_leaves.tcl \
	    $(flow_dir)/repair_clock_slew.tcl $(flow_dir)/clock_slew_procs.tcl \
	    $(flow_dir)/hold_leftovers.tcl $(flow_dir)/scan/order_by_leaf.tcl \
	    $(flow_dir)/balance_gated_branches.tcl $(flow_dir)/shift_hold.tcl \
	    $(flow_dir)/hold_reference.tcl $(flow_dir)/hold_liberty.tcl \
	    $(flow_dir)/tree_clock_window.tcl $(flow_dir)/clock_window_procs.tcl \
	    $(flow_dir)/trim_delay_chains.tcl \
	    $(flow_root)/constraints/ashtabula_shift.sdc,Routing)

$(flow_stamps)/route_clock: flow-inputs
	$(call flow_stamp,$(FLOW_HOME)/platforms/asap7/fastroute.tcl $(flow_dir)/pre_global_route.tcl \
	    $(flow_dir)/route_clock_slew.tcl $(flow_dir)/clock_slew_procs.tcl \
	    $(flow_dir)/route_clock_window.tcl $(flow_dir)/clock_window_procs.tcl,Final)

$(flow_stamps)/route: flow-inputs
	$(call flow_stamp,$(FLOW_HOME)/platforms/asap7/fastroute.tcl $(flow_dir)/pre_global_route.tcl \
	    $(flow_dir)/route_clock_slew.tcl $(flow_dir)/clock_slew_procs.tcl $(flow_dir)/hold_leftovers.tcl \
	    $(flow_dir)/route_clock_window.tcl $(flow_dir)/clock_window_procs.tcl $(flow_dir)/route_gate_checks.tcl \
	    $(flow_dir)/route_repair.tcl \
	    $(flow_dir)/shift_hold.tcl $(flow_dir)/hold_reference.tcl $(flow_dir)/hold_liberty.tcl \
	    $(flow_dir)/hold_clock_derate.tcl $(flow_root)/scripts/hold_slacks.tcl \
	    $(flow_root)/constraints/ashtabula_shift.sdc,Final)

$(flow_stamps)/final: flow-inputs
	$(call flow_stamp,$(flow_dir)/pre_final_report.tcl $(flow_dir)/eco/eco_clock.tcl \
	    $(flow_dir)/clock_window_procs.tcl $(flow_dir)/clock_slew_procs.tcl \
	    $(flow_dir)/eco/eco_hold_swap.tcl $(flow_dir)/eco/eco_setup_swap.tcl $(flow_dir)/hold_liberty.tcl \
	    $(flow_dir)/eco/eco_supply_m7.py,)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place cts route final

synth: $(flow_results)/1_synth.odb
floorplan: $(flow_results)/2_floorplan.odb
place: $(flow_results)/3_place.odb
cts: $(flow_results)/4_cts.odb
route: $(flow_results)/5_route.odb
final: $(flow_results)/6_final.odb

$(flow_results)/1_2_yosys.v: $(flow_stamps)/synth
	$(flow_orfs) do-yosys-canonicalize do-yosys

# The flow carries the SDC from stage to stage, so a new SDC starts here
$(flow_results)/1_synth.odb: $(flow_results)/1_2_yosys.v $(flow_stamps)/constraints
	$(flow_orfs) do-1_synth

$(flow_results)/2_floorplan.odb: $(flow_results)/1_synth.odb $(flow_stamps)/floorplan
	$(flow_orfs) do-floorplan

$(flow_results)/3_place.odb: $(flow_results)/2_floorplan.odb $(flow_stamps)/place
	$(flow_orfs) do-place

# The tree stage, the clock window repair on its estimate, then hold repair
# in shift on its database, all at SS and FF. With the typical corner loaded
# as well, run 18's tree stage took 52 minutes, most of them in timing
# updates after each trial of the tree's repairs; hold at TT is repaired and
# judged on the global route's wires, where the stage after this one loads
# all three corners.
$(flow_results)/4_cts.odb: $(flow_results)/3_place.odb $(flow_stamps)/cts
	$(flow_orfs) do-cts
	TREE_WINDOW_INPUT=4_1_cts TREE_WINDOW_OUTPUT=4_1_1_clock \
	    $(call flow_run,$(flow_dir)/tree_clock_window.tcl,4_1_1_clock) || { rm -f $@; exit 1; }
	SHIFT_HOLD_STAGE=cts SHIFT_HOLD_INPUT=4_1_1_clock SHIFT_HOLD_OUTPUT=4_2_cts_shift \
	    $(call flow_run,$(flow_dir)/shift_hold.tcl,4_2_cts_shift) || { rm -f $@; exit 1; }
	cp $(flow_results)/4_2_cts_shift.odb $@

# Global routing with the clock slew repair on its wires, the clock window
# repair on the same wires, the repairs of the data paths with the hold
# repair (each a session of its own), hold repair in shift on its wires,
# then detailed routing. The global router stops on overflow, and detailed
# routing starts only when hold is met on the global route's wires in both
# modes at SS, TT and FF, with the inputs timed as the hold sessions time
# them (route gate, log in build/flow/route_gate.log), and each clock tree's
# window and every pin's transition are within their limits on the same
# wires (flow/route_gate_checks.tcl, log 5_1_2_route_gate_checks.log).
$(flow_results)/5_1_0_grt_window.odb: $(flow_results)/4_cts.odb $(flow_stamps)/route_clock
	$(flow_orfs) CORNERS='$(flow_hold_corners)' do-5_1_grt
	cp $(flow_results)/5_1_grt.odb $(flow_results)/5_1_0_grt_clock.odb
	cp $(flow_results)/5_1_grt.sdc $(flow_results)/5_1_0_grt_clock.sdc
	ROUTE_WINDOW_INPUT=5_1_0_grt_clock ROUTE_WINDOW_OUTPUT=5_1_0_grt_window_out \
	    $(call flow_run,$(flow_dir)/route_clock_window.tcl,5_1_0_grt_window)
	mv $(flow_results)/5_1_0_grt_window_out.odb $@

#
# The repairs end in 5_1_1_grt_shift.odb, a target of its own, so that a run
# stopped during detailed routing starts again at the route gate.
$(flow_results)/5_1_1_grt_shift.odb: $(flow_results)/5_1_0_grt_window.odb $(flow_stamps)/route
	ROUTE_REPAIR_INPUT=5_1_0_grt_window ROUTE_REPAIR_SDC=5_1_0_grt_clock.sdc \
	    $(call flow_hold_run,$(flow_dir)/route_repair.tcl,5_1_0_grt_repair) || { rm -f $@; exit 1; }
	SHIFT_HOLD_STAGE=route SHIFT_HOLD_INPUT=5_1_grt SHIFT_HOLD_OUTPUT=5_1_1_grt_shift \
	    $(call flow_hold_run,$(flow_dir)/shift_hold.tcl,5_1_1_grt_shift) || { rm -f $@; exit 1; }

$(flow_results)/5_route.odb: $(flow_results)/5_1_1_grt_shift.odb $(flow_stamps)/route
	cp $(flow_results)/5_1_1_grt_shift.odb $(flow_results)/5_1_grt.odb
	$(call flow_route_gate,$(flow_work)/route_gate.log) || { rm -f $@; exit 1; }
	ROUTE_GATE_CHECKS_INPUT=5_1_grt \
	    $(call flow_run,$(flow_dir)/route_gate_checks.tcl,5_1_2_route_gate_checks) || { rm -f $@; exit 1; }
	$(flow_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Fill, the final report with its 6_final.odb and the GDS from its DEF, then
# the ECO stage on the routed block (FLOW_ECO=1, the default), each step with
# its own database. No step adds a cell or touches a signal wire, since hold
# is closed before detailed routing:
#   6_1_0_pre_eco.odb    the block as routed
#   6_1_0_supply.odb     M7 supply straps in the tracks that routing left
#                        free, 3.6 um apart (flow/eco/eco_supply_m7.py)
#   6_1_1_clock.odb      clock window ECO: tree cells swapped between
#                        threshold variants on the final report's
#                        parasitics (flow/eco/eco_clock.tcl)
#   6_2_swap_shift.odb   last hold misses in shift, then in func: sign-off's
#   6_3_swap.odb         slacks of the block above (`signoff run --only
#                        slack`), cells of each missing path swapped to a
#                        slower master of the same footprint; each step
#                        fails if a miss is left (flow/eco/eco_hold_swap.tcl)
#   6_4_setup.odb        last setup misses in func at SS: sign-off's slacks
#                        of the swapped block, cells of each missing path
#                        swapped to a faster master of the same footprint
#                        where hold keeps its reserve; fails if a miss is
#                        left (flow/eco/eco_setup_swap.tcl)
# with the final report after the supply straps, after the clock ECO, after
# the hold swaps and after the setup swaps, and the GDS at the end.
FLOW_ECO ?= 1

# Sign-off's slacks of the current 6_final.odb: $(1) the output folder,
# $(2) the log. An open verdict is what the ECO expects.
flow_eco_slack = rm -rf $(1) && { (cd $(flow_root) && $(or $(SIGNOFF),signoff) run signoff/ashtabula.toml \
                     --only slack --out $(1) -j $(or $(THREADS),8)) > $(2) 2>&1 || \
                     grep -q -E '^SIGNOFF (FAIL|OPEN|PARTIAL)' $(2); }

$(flow_results)/6_final.odb: $(flow_results)/5_route.odb $(flow_stamps)/final
	$(flow_orfs) do-finish do-gds
	if [ "$(FLOW_ECO)" = 1 ]; then \
	    cp $(flow_results)/6_1_fill.odb $(flow_results)/6_1_0_pre_eco.odb && \
	    ECO_M7_INPUT=$(flow_results)/6_1_0_pre_eco.odb ECO_M7_OUTPUT=$(flow_results)/6_1_0_supply.odb \
	    ECO_M7_REPORT=$(flow_reports)/6_1_0_supply.txt \
	        $(flow_python) $(flow_dir)/eco/eco_supply_m7.py > $(flow_logs)/6_1_0_supply.log 2>&1 && \
	    cp $(flow_results)/6_1_0_supply.odb $(flow_results)/6_1_fill.odb && \
	    $(flow_orfs) do-6_report && \
	    ECO_CLOCK_INPUT=6_1_0_supply ECO_CLOCK_OUTPUT=6_1_1_clock \
	    ECO_CLOCK_SPEF=$(flow_results)/6_final.spef \
	        $(call flow_run,$(flow_dir)/eco/eco_clock.tcl,6_1_1_clock) && \
	    cp $(flow_results)/6_1_1_clock.odb $(flow_results)/6_1_fill.odb && \
	    $(flow_orfs) do-6_report && \
	    $(call flow_eco_slack,$(flow_work)/eco/signoff,$(flow_work)/eco_slack.log) && \
	    ECO_SLACK_DIR=$(flow_work)/eco/signoff ECO_SWAP_SPEF=$(flow_results)/6_final.spef \
	    ECO_SWAP_MODE=shift ECO_SWAP_INPUT=6_1_1_clock ECO_SWAP_OUTPUT=6_2_swap_shift \
	        $(call flow_hold_run,$(flow_dir)/eco/eco_hold_swap.tcl,6_2_swap_shift) && \
	    ECO_SLACK_DIR=$(flow_work)/eco/signoff ECO_SWAP_SPEF=$(flow_results)/6_final.spef \
	    ECO_SWAP_MODE=func ECO_SWAP_INPUT=6_2_swap_shift ECO_SWAP_BASE=6_1_1_clock ECO_SWAP_OUTPUT=6_3_swap \
	        $(call flow_hold_run,$(flow_dir)/eco/eco_hold_swap.tcl,6_3_swap) && \
	    cp $(flow_results)/6_3_swap.odb $(flow_results)/6_1_fill.odb && \
	    $(flow_orfs) do-6_report && \
	    $(call flow_eco_slack,$(flow_work)/eco/signoff_swap,$(flow_work)/eco_slack_swap.log) && \
	    ECO_SLACK_DIR=$(flow_work)/eco/signoff_swap ECO_SETUP_SPEF=$(flow_results)/6_final.spef \
	    ECO_SETUP_INPUT=6_3_swap ECO_SETUP_OUTPUT=6_4_setup \
	        $(call flow_hold_run,$(flow_dir)/eco/eco_setup_swap.tcl,6_4_setup) && \
	    cp $(flow_results)/6_4_setup.odb $(flow_results)/6_1_fill.odb && \
	    $(flow_orfs) do-6_report do-gds || { rm -f $@; exit 1; }; \
	fi

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Both run in the flow's environment, which holds its settings and corners
flow_run = $(flow_orfs) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)

# Hold sessions on the global route's wires and after detailed routing time
# the typical corner as well, since sign-off judges hold there too
flow_hold_corners := slow typical fast
flow_hold_run = $(flow_orfs) CORNERS='$(flow_hold_corners)' run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)

# Hold on the global route's wires, six tables (two modes, three corners),
# each with its worst endpoint at or above 0 ps: $(1) the log
ROUTE_GATE_DB ?= $(flow_results)/5_1_grt.odb

flow_route_gate = $(MAKE) --no-print-directory -C $(flow_root) hold-slacks \
                      HOLD_SLACKS_DB=$(ROUTE_GATE_DB) HOLD_SLACKS_PARASITICS=global_route \
                      HOLD_SLACKS_REFERENCE=worst HOLD_SLACKS_BELOW=100 HOLD_SLACKS_CLOCK_DERATE=route \
                      HOLD_SLACKS_OUT=$(flow_work)/hold_slacks/route_gate > $(1) 2>&1 && \
                  grep -E '^HOLD-SLACKS (func|shift) (SS|TT|FF):' $(1) | \
                  awk '{ count++; worst = $$0; sub(/.*worst /, "", worst); sub(/ ps.*/, "", worst); \
                         print "route gate: " $$0; if (worst + 0 < 0 || worst !~ /^-?[0-9.]+$$/) bad++ } \
                       END { if (count != 6 || bad) { print "route gate: hold not met, or not six tables"; exit 1 } }'

.PHONY: place-check floorplan-check floorplan-check-demo

# Constraints, placement and supply of the placed block
place-check: $(flow_results)/3_place.odb floorplan-check
	$(call flow_run,$(flow_dir)/place_check.tcl,place_check)

# Floorplan and scan targets held against the placed block
floorplan-check: $(flow_results)/3_place.odb
	$(call flow_run,$(flow_root)/scripts/floorplan_check.tcl,floorplan_check)

# The same check on the placed block with one macro turned on its side, with
# one synchronizer's scan path handed to a foreign register, and with one
# spare cluster moved and freed, must fail
floorplan-check-demo: $(flow_results)/3_place.odb
	@for demo in rotate synchronizer spare; do \
	    if FLOORPLAN_CHECK_DEMO=$$demo $(call flow_run,$(flow_root)/scripts/floorplan_check.tcl,floorplan_check_demo_$$demo); then \
	        echo "floorplan check passed the $$demo demo"; exit 1; \
	    else \
	        echo "floorplan check refused the $$demo demo, as it must"; \
	    fi; \
	done

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
HOLD_BUFFERS_DB ?= $(flow_results)/6_final.odb

.PHONY: hold-buffers

# Hold buffers of the routed block by what they feed
hold-buffers:
	HOLD_BUFFERS_DB=$(HOLD_BUFFERS_DB) openroad -no_init -exit $(flow_root)/scripts/hold_buffers.tcl

# Hold slack of every endpoint under HOLD_SLACKS_BELOW ps, per mode and
# corner, one corner a session: on the global route's wires, the placement
# estimate, or a SPEF (one file, or sign-off's folder of CORNER.spef).
# HOLD_SLACKS_REFERENCE=worst times the inputs as the hold sessions do.
HOLD_SLACKS_DB         ?= $(flow_results)/5_1_grt.odb
HOLD_SLACKS_PARASITICS ?= global_route
HOLD_SLACKS_REFERENCE  ?= sdc
HOLD_SLACKS_BELOW      ?= 100
HOLD_SLACKS_OUT        ?= $(flow_work)/hold_slacks/$(basename $(notdir $(HOLD_SLACKS_DB)))

hold_slacks_log         = hold_slacks_$(notdir $(HOLD_SLACKS_OUT))

.PHONY: hold-slacks hold-drift route-gate

# The route stage's gate alone, on ROUTE_GATE_DB
route-gate:
	$(call flow_route_gate,$(flow_work)/route_gate_$(basename $(notdir $(ROUTE_GATE_DB))).log)

# The three corners of a mode run side by side, one session each
hold-slacks:
	@for mode in func shift; do \
	    pids=; \
	    for corner in SS:slow TT:typical FF:fast; do \
	        HOLD_SLACKS_DB=$(HOLD_SLACKS_DB) HOLD_SLACKS_MODE=$$mode HOLD_SLACKS_CORNER=$${corner%%:*} \
	        HOLD_SLACKS_PARASITICS=$(HOLD_SLACKS_PARASITICS) HOLD_SLACKS_REFERENCE=$(HOLD_SLACKS_REFERENCE) \
	        HOLD_SLACKS_BELOW=$(HOLD_SLACKS_BELOW) HOLD_SLACKS_OUT=$(HOLD_SLACKS_OUT) \
	        HOLD_SLACKS_CLOCK_DERATE=$(HOLD_SLACKS_CLOCK_DERATE) \
	            $(flow_orfs) CORNERS=$${corner##*:} run RUN_SCRIPT=$(flow_root)/scripts/hold_slacks.tcl \
	            RUN_LOG_NAME_STEM=$(hold_slacks_log)_$${mode}_$${corner%%:*} > /dev/null & \
	        pids="$$pids $$!"; \
	    done; \
	    failed=0; \
	    for pid in $$pids; do wait $$pid || failed=1; done; \
	    for corner in SS TT FF; do \
	        log=$(flow_work)/logs/asap7/ashtabula/base/$(hold_slacks_log)_$${mode}_$$corner.log; \
	        if [ $$failed -ne 0 ]; then tail -5 $$log; else grep -a -h '^HOLD-SLACKS' $$log; fi; \
	    done; \
	    if [ $$failed -ne 0 ]; then exit 1; fi; \
	done

# Drift of each endpoint's hold slack from one set of tables to another
# (hold-slacks folders, or sign-off's output folder)
hold-drift:
	tclsh $(flow_root)/scripts/hold_drift.tcl $(HOLD_DRIFT_FROM) $(HOLD_DRIFT_TO)
