# ============================================================================
# Makefile - build, test and sign-off targets of the ashtabula block
# ============================================================================

SHELL   := /bin/bash
BUILD   ?= build
SIGNOFF ?= signoff
CONFIG  := signoff/ashtabula.toml
THREADS ?= 8

.PHONY: help test ci bench cases model-check signoff early clean

help:
	@echo "make test       checks that CI runs (bench, flow through global placement, early sign-off)"
	@echo "make bench      signoff lock, design and bench checks"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make signoff    whole flow to GDS, then every sign-off check and the project's own scripts"

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(THREADS)

cases:
	python3 model/make_cases.py

model-check:
	python3 model/check_model.py

-include flow/flow.mk
