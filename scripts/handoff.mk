# ============================================================================
# handoff.mk - hand-off views of the routed block
# ============================================================================
#
# Included by the top Makefile.

SHELL           := /bin/bash
handoff_root    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
handoff_scripts := $(handoff_root)/scripts/handoff

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The routed database and stream that sign-off judges, and sign-off's own
# extraction of that database at each corner
HANDOFF_RESULTS ?= $(handoff_root)/build/flow/results/asap7/ashtabula/base
HANDOFF_DB      ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS     ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_SIGNOFF ?= $(handoff_root)/build/signoff/ashtabula
HANDOFF_SPEF_SS ?= $(HANDOFF_SIGNOFF)/parasitics/SS.spef
HANDOFF_SPEF_FF ?= $(HANDOFF_SIGNOFF)/parasitics/FF.spef

HANDOFF_OUT     ?= $(handoff_root)/build/handoff
HANDOFF_THREADS ?= 2

# Gigabytes of available memory that each session waits for, at most ten
# minutes, where a flow run shares the machine. 0 starts at once.
HANDOFF_MEMORY_GB ?= 0

handoff_flow_home := $(or $(FLOW_HOME),/opt/orfs/flow)
handoff_logs      := $(HANDOFF_OUT)/logs
handoff_modes     := func shift
handoff_corners   := SS FF

handoff_gds     := $(HANDOFF_OUT)/ashtabula.gds
handoff_lef     := $(HANDOFF_OUT)/ashtabula.lef
handoff_netlist := $(HANDOFF_OUT)/ashtabula.v
handoff_spefs   := $(foreach corner,$(handoff_corners),$(HANDOFF_OUT)/ashtabula_$(corner).spef)
handoff_sdcs    := $(foreach mode,$(handoff_modes),$(HANDOFF_OUT)/ashtabula_$(mode).sdc)
handoff_models  := $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
                       $(HANDOFF_OUT)/ashtabula_$(mode)_$(corner).lib))
handoff_views   := $(handoff_gds) $(handoff_lef) $(handoff_netlist) $(handoff_spefs) \
                   $(handoff_sdcs) $(handoff_models)

handoff_readbacks := readback_lef \
                     $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),readback_liberty_$(mode)_$(corner))) \
                     $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),readback_$(mode)_$(corner)))
handoff_sessions  := layout_views spef_SS spef_FF constraints_func constraints_shift \
                     $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),model_$(mode)_$(corner))) \
                     $(handoff_readbacks) port_timing

handoff_env      = HANDOFF_OUT=$(HANDOFF_OUT) FLOW_HOME=$(handoff_flow_home)
handoff_openroad = openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
handoff_sta      = sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# $(1) session name, $(2) command line with its environment. The log goes to
# logs/NAME.log and the wall time and peak memory to logs/NAME.time, and the
# line fails with the command.
handoff_run = mkdir -p $(handoff_logs); \
    waited=0; \
    while [ $(HANDOFF_MEMORY_GB) -gt 0 ] && \
          [ $$(awk '/^MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo) -lt $(HANDOFF_MEMORY_GB) ]; do \
        if [ $$waited -ge 600 ]; then echo "$(1): under $(HANDOFF_MEMORY_GB) GB available for ten minutes"; exit 1; fi; \
        sleep 30; waited=$$((waited + 30)); \
    done; \
    echo "==== session $(1)"; \
    set -o pipefail; \
    /usr/bin/time -f '%e %M' -o $(handoff_logs)/$(1).time env $(handoff_env) $(2) 2>&1 | tee $(handoff_logs)/$(1).log

.PHONY: handoff handoff-views handoff-readback handoff-demo

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Every view is written again from the inputs at each run, and none of the
# inputs is made here: the flow and sign-off come first. The timing models
# take one session for each mode and corner, with that corner alone loaded.
handoff-views:
	@for input in $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_SPEF_SS) $(HANDOFF_SPEF_FF); do \
	    [ -f $$input ] || { echo "HANDOFF FAIL: input $$input not found"; exit 1; }; \
	done
	@rm -rf $(handoff_logs) $(HANDOFF_OUT)/work $(HANDOFF_OUT)/demo
	@rm -f $(handoff_views) $(addprefix $(HANDOFF_OUT)/,port_timing.txt sessions.txt README.txt)
	@mkdir -p $(HANDOFF_OUT)
	cp $(HANDOFF_GDS) $(handoff_gds)
	@$(call handoff_run,layout_views,HANDOFF_DB=$(HANDOFF_DB) \
	    $(handoff_openroad) $(handoff_scripts)/layout_views.tcl)
	@$(foreach corner,$(handoff_corners), \
	    $(call handoff_run,spef_$(corner),tclsh $(handoff_scripts)/spef_divider.tcl \
	        $(HANDOFF_SPEF_$(corner)) $(HANDOFF_OUT)/ashtabula_$(corner).spef) || exit 1;)
	@$(foreach mode,$(handoff_modes), \
	    $(call handoff_run,constraints_$(mode),HANDOFF_MODE=$(mode) \
	        $(handoff_sta) $(handoff_scripts)/constraints.tcl) || exit 1;)
	@$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
	    $(call handoff_run,model_$(mode)_$(corner),HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) \
	        $(handoff_sta) $(handoff_scripts)/timing_model.tcl) || exit 1;))

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# Every read runs, and the target fails if any of them failed
handoff-readback:
	@failed=""; \
	( $(call handoff_run,readback_lef,$(handoff_openroad) $(handoff_scripts)/readback_lef.tcl) ) || failed="$$failed readback_lef"; \
	$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
	( $(call handoff_run,readback_liberty_$(mode)_$(corner),HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) \
	    $(handoff_sta) $(handoff_scripts)/readback_liberty.tcl) ) || failed="$$failed readback_liberty_$(mode)_$(corner)";)) \
	$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
	( $(call handoff_run,readback_$(mode)_$(corner),HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) \
	    $(handoff_sta) $(handoff_scripts)/readback_timing.tcl) ) || failed="$$failed readback_$(mode)_$(corner)";)) \
	if [ -n "$$failed" ]; then echo "HANDOFF FAIL: read-back failed in$$failed"; exit 1; fi; \
	echo "HANDOFF PASS: every view read back"

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
handoff: handoff-views
	@$(MAKE) --no-print-directory -C $(handoff_root) handoff-readback
	@$(call handoff_run,port_timing,tclsh $(handoff_scripts)/port_timing.tcl)
	@{ printf '%-26s %10s %10s\n' session "wall (s)" "peak (MB)"; \
	  for name in $(handoff_sessions); do \
	      if [ -f $(handoff_logs)/$$name.time ]; then \
	          tail -n 1 $(handoff_logs)/$$name.time | \
	              awk -v name=$$name '{printf "%-26s %10.1f %10.0f\n", name, $$1, $$2 / 1024}'; \
	      fi; \
	  done; } > $(HANDOFF_OUT)/sessions.txt
	@env $(handoff_env) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_GDS=$(HANDOFF_GDS) \
	    HANDOFF_SPEF_SS=$(HANDOFF_SPEF_SS) HANDOFF_SPEF_FF=$(HANDOFF_SPEF_FF) \
	    HANDOFF_COMMIT="$$(git -C $(handoff_root) rev-parse --short HEAD 2>/dev/null)$$(git -C $(handoff_root) diff --quiet HEAD 2>/dev/null || echo ' with local changes')" \
	    tclsh $(handoff_scripts)/notes.tcl
	@cat $(HANDOFF_OUT)/sessions.txt

# ----------------------------------------------------------------------------
# Demonstration
# ----------------------------------------------------------------------------
# The read-back must refuse an abstract that lost the pin rpt_valid, and an
# SDC that still sources the sign-off helpers. The target succeeds only if
# both reads failed on those lines.
handoff_demo := $(HANDOFF_OUT)/demo

handoff-demo:
	@for view in $(handoff_lef) $(handoff_sdcs) $(handoff_netlist) $(handoff_spefs); do \
	    [ -f $$view ] || { echo "handoff-demo: $$view not found, run make handoff first"; exit 1; }; \
	done
	@mkdir -p $(handoff_demo)
	@awk '/^  PIN rpt_valid$$/ {skip = 1} !skip {print} /^  END rpt_valid$$/ {skip = 0}' \
	    $(handoff_lef) > $(handoff_demo)/ashtabula_no_rpt_valid.lef
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_OUT)/ashtabula_func.sdc; } \
	    > $(handoff_demo)/ashtabula_func_sourcing.sdc
	@if ( $(call handoff_run,demo_lef,HANDOFF_LEF=$(handoff_demo)/ashtabula_no_rpt_valid.lef \
	        $(handoff_openroad) $(handoff_scripts)/readback_lef.tcl) ); then \
	    echo "handoff-demo: the read-back passed an abstract without rpt_valid"; exit 1; \
	fi
	@grep -q -F "FAIL  every one of the netlist's" $(handoff_logs)/demo_lef.log || \
	    { echo "handoff-demo: the read-back did not report the missing pin"; exit 1; }
	@echo "handoff-demo: the read-back refused the abstract without rpt_valid, as it must"
	@if ( $(call handoff_run,demo_sdc,HANDOFF_SDC=$(handoff_demo)/ashtabula_func_sourcing.sdc \
	        HANDOFF_MODE=func HANDOFF_CORNER=SS $(handoff_sta) $(handoff_scripts)/readback_timing.tcl) ); then \
	    echo "handoff-demo: the read-back passed an SDC that sources a file"; exit 1; \
	fi
	@grep -q -F "FAIL  ashtabula_func_sourcing.sdc sources no file" $(handoff_logs)/demo_sdc.log || \
	    { echo "handoff-demo: the read-back did not report the source line"; exit 1; }
	@echo "handoff-demo: the read-back refused the SDC that sources a file, as it must"
