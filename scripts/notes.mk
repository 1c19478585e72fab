# ============================================================================
# notes.mk - generated tables of the integration notes
# ============================================================================

SHELL      := /bin/bash
notes_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The database is not a prerequisite, so that these targets never start the
# flow. The script refuses a missing file.
PIN_MAP_DB ?= $(notes_root)/build/flow/results/asap7/ashtabula/base/6_final.odb
NOTES_OUT  ?= $(notes_root)/build/notes

# $(1) table file, $(2) log name, $(3) more of the environment
notes_pin_map = (set -o pipefail; rm -f $(1); \
                 PIN_MAP_DB=$(PIN_MAP_DB) PIN_MAP_FILE=$(1) $(3) \
                 openroad -threads 2 -no_init -no_splash -exit $(notes_root)/scripts/pin_map.tcl \
                 2>&1 | tee $(NOTES_OUT)/$(2).log)

.PHONY: pin-map pin-map-demo

# ----------------------------------------------------------------------------
# Pin map
# ----------------------------------------------------------------------------
pin-map:
	@mkdir -p $(NOTES_OUT)
	$(call notes_pin_map,$(NOTES_OUT)/pin_map.rst,pin_map)

# rpt_valid moved 5 um off the south edge and frame_pulse stripped of its
# shapes, in memory. The target succeeds only if the script refused both and
# wrote no table.
pin-map-demo:
	@mkdir -p $(NOTES_OUT)
	-$(call notes_pin_map,$(NOTES_OUT)/pin_map_demo.rst,pin_map_demo,PIN_MAP_DEMO=moved_and_missing)
	@for expected in 'FAIL  every one of' 'has a pin shape, not frame_pulse' \
	                 'on exactly one edge, not rpt_valid' 'PIN-MAP FAIL'; do \
	    if ! grep -q -F -- "$$expected" $(NOTES_OUT)/pin_map_demo.log; then \
	        echo "pin-map-demo: the script did not print '$$expected'"; exit 1; \
	    fi; \
	done
	@if [ -e $(NOTES_OUT)/pin_map_demo.rst ]; then \
	    echo "pin-map-demo: a table was written for the spoiled database"; exit 1; \
	fi
	@echo "pin-map-demo: the script refused a pin off the edge and a port without a shape, as it must"
