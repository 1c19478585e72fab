# ============================================================================
# checks.mk - the project's own checks beside sign-off
# ============================================================================

SHELL          := /bin/bash
checks_root    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
checks_results := $(checks_root)/build/flow/results/asap7/ashtabula/base

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
SCAN_SHIFT_DB  ?= $(checks_results)/3_place.odb
CLOCK_DB       ?= $(checks_results)/6_final.odb
CLOCK_SPEF     ?= $(checks_results)/6_final.spef
GRAY_DB        ?= $(CLOCK_DB)
GRAY_SPEF      ?= $(CLOCK_SPEF)

# ASAP7 has one set of extraction rules, so one SPEF serves both corners
CLOCK_SPEF_SLOW ?= $(wildcard $(CLOCK_SPEF))
CLOCK_SPEF_FAST ?= $(CLOCK_SPEF_SLOW)
GRAY_SPEF_SLOW  ?= $(GRAY_SPEF)
GRAY_SPEF_FAST  ?= $(GRAY_SPEF_SLOW)

checks_openroad = openroad -no_init -no_splash -exit

.PHONY: four-state four-state-demo scan-shift scan-shift-demo clock-report gray-table

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
four-state:
	$(checks_root)/scripts/four_state_reset.sh

# The same simulation on an RTL copy whose report queue output register has
# no reset must find rpt_valid unknown
four-state-demo:
	$(checks_root)/scripts/four_state_reset.sh --demo

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
scan-shift: $(SCAN_SHIFT_DB)
	$(checks_root)/scripts/scan_shift/scan_shift.sh $(SCAN_SHIFT_DB)

# The same simulation with scan_in[0] and scan_in[1] swapped must find each
# chain carrying the other's sequence
scan-shift-demo: $(SCAN_SHIFT_DB)
	$(checks_root)/scripts/scan_shift/scan_shift.sh $(SCAN_SHIFT_DB) --demo

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Without a SPEF the clock report estimates parasitics from placement
clock-report: $(CLOCK_DB)
	@mkdir -p $(checks_root)/build/clock_report
	CHECK_DB=$(CLOCK_DB) CHECK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CHECK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
	    $(checks_openroad) $(checks_root)/scripts/clock_report.tcl \
	    2>&1 | tee $(checks_root)/build/clock_report/clock_report.log; \
	    exit $${PIPESTATUS[0]}

gray-table: $(GRAY_DB)
	@mkdir -p $(checks_root)/build/gray_table
	CHECK_DB=$(GRAY_DB) CHECK_SPEF_SLOW=$(GRAY_SPEF_SLOW) CHECK_SPEF_FAST=$(GRAY_SPEF_FAST) \
	    GRAY_TABLE_FILE=$(checks_root)/build/gray_table/gray_table.txt \
	    $(checks_openroad) $(checks_root)/scripts/gray_table.tcl \
	    2>&1 | tee $(checks_root)/build/gray_table/gray_table.log; \
	    exit $${PIPESTATUS[0]}
