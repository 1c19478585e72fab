# ============================================================================
# signoff.mk - sign-off run and own checks on the routed block
# ============================================================================
#
# Included by the top Makefile after checks.mk and flow.mk.

signoff_root    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
signoff_config  := $(or $(CONFIG),signoff/ashtabula.toml)
signoff_command := $(or $(SIGNOFF),signoff)
signoff_threads := $(or $(THREADS),8)

# Extra arguments of the run, such as --record after a change that moves the
# main figures
SIGNOFF_ARGS    ?=

# ----------------------------------------------------------------------------
# Inputs of the own checks
# ----------------------------------------------------------------------------
# Sign-off exports the routed database to layout/final.odb and extracts the
# parasitics of each corner from that export into parasitics/CORNER.spef
# (SS, TT and FF on ASAP7). The timing checks read the export, whose names
# are those of the SPEF.
SIGNOFF_OUT      ?= $(signoff_root)/build/signoff/$(basename $(notdir $(signoff_config)))
SIGNOFF_OWN      ?= $(signoff_root)/build/signoff/own
SIGNOFF_SUMMARY  ?= $(signoff_root)/build/signoff/summary.txt
SIGNOFF_RESULTS  ?= $(signoff_root)/build/flow/results/asap7/ashtabula/base
signoff_out      := $(SIGNOFF_OUT)
signoff_own      := $(SIGNOFF_OWN)
signoff_summary  := $(SIGNOFF_SUMMARY)
signoff_results  := $(SIGNOFF_RESULTS)

signoff_layout   := $(signoff_out)/layout/final.odb
signoff_spef     := CHECK_SPEF_SLOW=$(signoff_out)/parasitics/SS.spef \
                    CHECK_SPEF_FAST=$(signoff_out)/parasitics/FF.spef \
                    CHECK_REQUIRE_SPEF=1

# Check name (the key of its row in signoff/pending), make target and the
# variables that point it at the routed block
signoff_checks := four_state long_window scan_shift gray_table restart_table clock_report clock_slew utilization spares handoff worst_paths

signoff_target.four_state   := four-state
signoff_target.long_window  := long-window
signoff_target.scan_shift   := scan-shift
signoff_target.gray_table   := gray-table
signoff_target.restart_table := restart-table
signoff_target.clock_report := clock-report
signoff_target.clock_slew   := clock-slew
signoff_target.utilization  := utilization
signoff_target.spares       := spares
signoff_target.handoff      := handoff
signoff_target.worst_paths  := worst-paths

signoff_vars.four_state     := FOUR_STATE_WORK=$(signoff_own)/four_state
signoff_vars.long_window    := LONG_WINDOW_OUT=$(signoff_own)/long_window
signoff_vars.scan_shift     := SCAN_SHIFT_DB=$(signoff_results)/6_final.odb \
                               SCAN_SHIFT_WORK=$(signoff_own)/scan_shift
signoff_vars.gray_table     := CHECK_DB=$(signoff_layout) $(signoff_spef)
signoff_vars.restart_table  := RESTART_RTL_LOGS='$(signoff_out)/bench/run.test=restart,*.log' \
                               RESTART_GATE_LOGS='$(signoff_out)/gatesim/final/run.test=restart,*.log'
signoff_vars.clock_report   := CHECK_DB=$(signoff_layout) $(signoff_spef)
signoff_vars.clock_slew     := CHECK_DB=$(signoff_layout) $(signoff_spef)
signoff_vars.utilization    := CHECK_DB=$(signoff_results)/6_final.odb \
                               CHECK_SYNTH_DB=$(signoff_results)/1_synth.odb
signoff_vars.spares         := CHECK_DB=$(signoff_results)/6_final.odb
signoff_vars.handoff        := HANDOFF_DB=$(signoff_results)/6_final.odb \
                               HANDOFF_GDS=$(signoff_results)/6_final.gds \
                               HANDOFF_SIGNOFF=$(signoff_out)
signoff_vars.worst_paths    := WORST_PATHS_DIR=$(signoff_out)

# Skips the flow, for a run on the databases that are already built
SIGNOFF_AFTER ?= final

.PHONY: signoff

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The command's verdict is recorded and the own checks run whatever it is.
# The target fails on a FAIL or ERROR verdict, a missing verdict, or any
# failed own check. OPEN passes here, as the command's own exit does.
signoff: $(SIGNOFF_AFTER)
	@mkdir -p $(signoff_own)
	@cd $(signoff_root); \
	started=$$(date '+%Y-%m-%d %H:%M'); \
	echo "signoff run $(signoff_config) -j $(signoff_threads) $(SIGNOFF_ARGS), log in $(signoff_own)/signoff_run.log"; \
	$(signoff_command) run $(signoff_config) -j $(signoff_threads) $(SIGNOFF_ARGS) > $(signoff_own)/signoff_run.log 2>&1; \
	signoff_status=$$?; \
	tail -n 3 $(signoff_own)/signoff_run.log; \
	verdict=$$(grep -o -E '^SIGNOFF [A-Z]+' $(signoff_own)/signoff_run.log | tail -n 1 | cut -d' ' -f2); \
	[ -n "$$verdict" ] || verdict=MISSING; \
	failed=0; \
	results=""; \
	$(foreach check,$(signoff_checks), \
	    echo "own check $(check): make $(signoff_target.$(check))"; \
	    if $(MAKE) --no-print-directory -C $(signoff_root) $(signoff_target.$(check)) \
	        CHECK_OUT=$(signoff_own) $(signoff_vars.$(check)) > $(signoff_own)/$(check).make.log 2>&1; then \
	        results="$$results $(check)=PASS"; \
	    else \
	        results="$$results $(check)=FAIL"; failed=1; \
	    fi; \
	    grep -E '^[A-Z-]+ (PASS|FAIL)|^CHECK FAIL' $(signoff_own)/$(check).make.log | tail -n 2;) \
	for net in VDD VSS; do \
	    python3 scripts/drop_map.py $(signoff_out)/ir/$$net.voltage.csv $$net \
	        $(signoff_own)/drop_$$net.png > $(signoff_own)/drop_$$net.log 2>&1 || \
	        echo "drop map $$net: not drawn, see $(signoff_own)/drop_$$net.log" >> $(signoff_own)/drop_$$net.log; \
	done; \
	{ \
	    echo "Ashtabula sign-off summary"; \
	    echo "=========================="; \
	    echo ""; \
	    echo "Started $$started, finished $$(date '+%Y-%m-%d %H:%M'), at $$(git rev-parse --short HEAD 2>/dev/null)$$(git diff --quiet HEAD 2>/dev/null || echo ' with local changes')."; \
	    echo "Routed database $(signoff_results)/6_final.odb"; \
	    echo "Timing checks on $(signoff_layout)"; \
	    echo "with $(signoff_out)/parasitics/SS.spef (slow) and FF.spef (fast)."; \
	    echo ""; \
	    printf '%-14s %-8s %s\n' check result "its verdict lines"; \
	    printf '%s\n' "------------------------------------------------------------------------------"; \
	    printf '%-14s %-8s %s\n' signoff "$$verdict" "exit $$signoff_status, $(signoff_out)/report.json"; \
	    for entry in $$results; do \
	        check=$${entry%%=*}; \
	        result=$${entry#*=}; \
	        pending=""; \
	        grep -q -E "^$$check[[:space:]]" signoff/pending 2>/dev/null && pending=" (listed in signoff/pending)"; \
	        lines=$$(grep -E '^[A-Z-]+ (PASS|FAIL)|^CHECK FAIL' $(signoff_own)/$$check.make.log | paste -s -d ';' | cut -c1-56); \
	        printf '%-14s %-8s %s\n' $$check "$$result" "$${lines:-no verdict line}$$pending"; \
	    done; \
	    echo ""; \
	    echo "Figures:"; \
	    grep -h -E '^(pass|FAIL|info)  ' $(signoff_own)/utilization.make.log 2>/dev/null | cut -c1-100; \
	    grep -h -E '^(func|shift) +(slow|fast) ' $(signoff_own)/clock_slew.make.log 2>/dev/null | cut -c1-100; \
	    grep -h -E '^pass  (longest|largest)' $(signoff_own)/gray_table.make.log 2>/dev/null | cut -c1-100; \
	    grep -h -E '^(pass|FAIL)  .*(frame-pulse-to-sample|longest lane latency)' $(signoff_own)/restart_table.make.log 2>/dev/null | cut -c1-100; \
	    cat $(signoff_own)/drop_VDD.log $(signoff_own)/drop_VSS.log 2>/dev/null | cut -c1-100; \
	    grep -h -E '^(setup|hold) (func|shift) (SS|TT|FF):' $(signoff_own)/worst_paths.make.log 2>/dev/null | cut -c1-100; \
	    echo ""; \
	    echo "Misses of the own checks:"; \
	    for entry in $$results; do \
	        check=$${entry%%=*}; \
	        grep -E '^FAIL  |^CHECK FAIL|^[A-Z-]+ FAIL' $(signoff_own)/$$check.make.log | sed "s/^/$$check: /" | cut -c1-100 | head -n 8; \
	    done; \
	    echo ""; \
	    echo "Logs: $(signoff_own)/CHECK.make.log, tables in $(signoff_own)/."; \
	} > $(signoff_summary); \
	cat $(signoff_summary); \
	case $$verdict in PASS|OPEN) ;; *) failed=1;; esac; \
	exit $$failed
