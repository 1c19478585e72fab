# ============================================================================
# Makefile - build, test and sign-off targets of the ashtabula block
# ============================================================================

SHELL   := /bin/bash
BUILD   ?= build
SIGNOFF ?= signoff
CONFIG  := signoff/ashtabula.toml
THREADS ?= 8
PLACED  := $(BUILD)/flow/results/asap7/ashtabula/base/3_place.odb

# Checks of the function that CI runs at every landing
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: help test bench early cases model-check signoff views routed-picture placed-picture

help:
	@echo "make test       CI: model self-check, bench, flow through global placement, early sign-off"
	@echo "make bench      sign-off lock, design and bench checks"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make place      synthesis, floorplan, scan swap, power grid and global placement"
	@echo "make signoff    the flow to GDS, every sign-off check and the project's own scripts"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC views in build/handoff, read back"

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

test: model-check bench four-state place-check early

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function -j $(THREADS)

cases:
	python3 model/make_cases.py

model-check:
	python3 model/check_model.py

# ---------------------------------------------------------------------------
# Constraints and taps on the placed block
# ---------------------------------------------------------------------------

early: $(PLACED)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED) --out $(BUILD)/signoff/early -j $(THREADS)

include flow/flow.mk
include scripts/checks.mk
include scripts/signoff.mk
include scripts/handoff.mk
include scripts/notes.mk

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------

PYTHON_EXE ?= python3

routed-picture: $(BUILD)/flow/results/asap7/ashtabula/base/6_final.odb
	$(PYTHON_EXE) scripts/gds_picture.py $(BUILD)/flow/results/asap7/ashtabula/base/6_final.gds doc/pictures/routed.png 1800

# Units and spare clusters of the placed block
placed-picture: $(PLACED)
	@mkdir -p $(BUILD)/checks
	PICTURE_DB=$(PLACED) PICTURE_BOXES=$(BUILD)/checks/placed_boxes.txt \
	    openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/checks/placed_boxes.txt doc/pictures/placed.png
