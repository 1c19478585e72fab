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

FLOW_HOME ?= /opt/orfs/flow

# The platform's config.mk overwrites DONT_USE_CELLS, so the list is given on
# make's command line. DFFHQx4 has no scan twin.
flow_dont_use := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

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
	    $(flow_dir)/scan/swap_flops.tcl,Placement)

$(flow_stamps)/place: flow-inputs
	$(call flow_stamp,$(flow_dir)/place_spares.tcl $(flow_dir)/spare_grid.tcl \
	    $(flow_dir)/scan/stitch_chains.tcl,Clock tree)

$(flow_stamps)/cts: flow-inputs
	$(call flow_stamp,$(flow_dir)/pre_cts.tcl $(flow_dir)/post_cts.tcl \
	    $(flow_dir)/join_sram_clocks.tcl $(flow_dir)/split_long_leaves.tcl \
	    $(flow_dir)/repair_clock_slew.tcl \
	    $(flow_dir)/scan/order_by_leaf.tcl \
	    $(flow_dir)/balance_gated_branches.tcl $(flow_dir)/shift_hold.tcl \
	    $(flow_root)/constraints/ashtabula_shift.sdc,Routing)

$(flow_stamps)/route: flow-inputs
	$(call flow_stamp,$(FLOW_HOME)/platforms/asap7/fastroute.tcl $(flow_dir)/pre_global_route.tcl \
	    $(flow_dir)/shift_hold.tcl $(flow_root)/constraints/ashtabula_shift.sdc,Final)

$(flow_stamps)/final: flow-inputs
	$(call flow_stamp,$(flow_dir)/pre_final_report.tcl $(flow_dir)/eco/eco_clock.tcl \
	    $(flow_dir)/eco/eco_hold.tcl $(flow_dir)/eco/eco_hold_swap.tcl,)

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

# The tree stage, then hold repair in shift on its database
$(flow_results)/4_cts.odb: $(flow_results)/3_place.odb $(flow_stamps)/cts
	$(flow_orfs) do-cts
	SHIFT_HOLD_STAGE=cts SHIFT_HOLD_INPUT=4_1_cts SHIFT_HOLD_OUTPUT=4_2_cts_shift \
	    $(call flow_run,$(flow_dir)/shift_hold.tcl,4_2_cts_shift) || { rm -f $@; exit 1; }
	cp $(flow_results)/4_2_cts_shift.odb $@

# Global routing, hold repair in shift on its wires, then detailed routing
$(flow_results)/5_route.odb: $(flow_results)/4_cts.odb $(flow_stamps)/route
	$(flow_orfs) do-5_1_grt
	SHIFT_HOLD_STAGE=route SHIFT_HOLD_INPUT=5_1_grt SHIFT_HOLD_OUTPUT=5_1_1_grt_shift \
	    $(call flow_run,$(flow_dir)/shift_hold.tcl,5_1_1_grt_shift) || { rm -f $@; exit 1; }
	cp $(flow_results)/5_1_1_grt_shift.odb $(flow_results)/5_1_grt.odb
	$(flow_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Fill, the final report with its 6_final.odb and the GDS from its DEF, then
# the ECO stage on the routed block (FLOW_ECO=1, the default), each step with
# its own database:
#   6_1_0_pre_eco.odb  the block as routed
#   6_1_1_clock.odb    clock window ECO: tree cells swapped between threshold
#                      variants on the final report's parasitics, no wire
#                      touched (flow/eco/eco_clock.tcl)
#   6_2_eco.odb        hold ECO: sign-off's slacks of the block above
#                      (`signoff run --only slack`), delay buffers, and
#                      detailed routing again from the global route's guides
#                      (flow/eco/eco_hold.tcl)
#   6_3_swap.odb       last hold misses: sign-off's slacks again, the cells
#                      that launch the paths one threshold step slower, no
#                      wire touched (flow/eco/eco_hold_swap.tcl)
# with the final report after each and the GDS at the end. The ECO's
# detailed routing takes about as long as the route stage's and peaks near
# 40 GB: nothing else routes beside it.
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
	    ECO_CLOCK_INPUT=6_1_0_pre_eco ECO_CLOCK_OUTPUT=6_1_1_clock \
	    ECO_CLOCK_SPEF=$(flow_results)/6_final.spef \
	        $(call flow_run,$(flow_dir)/eco/eco_clock.tcl,6_1_1_clock) && \
	    cp $(flow_results)/6_1_1_clock.odb $(flow_results)/6_1_fill.odb && \
	    $(flow_orfs) do-6_report && \
	    $(call flow_eco_slack,$(flow_work)/eco/signoff,$(flow_work)/eco_slack.log) && \
	    ECO_SLACK_DIR=$(flow_work)/eco/signoff ECO_INPUT=6_1_1_clock ECO_OUTPUT=6_2_eco \
	        $(call flow_run,$(flow_dir)/eco/eco_hold.tcl,6_2_eco) && \
	    cp $(flow_results)/6_2_eco.odb $(flow_results)/6_1_fill.odb && \
	    $(flow_orfs) do-6_report && \
	    $(call flow_eco_slack,$(flow_work)/eco/signoff_hold,$(flow_work)/eco_slack_hold.log) && \
	    ECO_SLACK_DIR=$(flow_work)/eco/signoff_hold ECO_SWAP_INPUT=6_2_eco ECO_SWAP_OUTPUT=6_3_swap \
	    ECO_SWAP_SPEF=$(flow_results)/6_final.spef \
	        $(call flow_run,$(flow_dir)/eco/eco_hold_swap.tcl,6_3_swap) && \
	    cp $(flow_results)/6_3_swap.odb $(flow_results)/6_1_fill.odb && \
	    $(flow_orfs) do-6_report do-gds || { rm -f $@; exit 1; }; \
	fi

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Both run in the flow's environment, which holds its settings and corners
flow_run = $(flow_orfs) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)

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
