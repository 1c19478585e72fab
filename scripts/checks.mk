# ============================================================================
# checks.mk - the project's own checks beside sign-off
# ============================================================================

SHELL          := /bin/bash
checks_root    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
checks_results := $(checks_root)/build/flow/results/asap7/ashtabula/base

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
CHECK_DB        ?= $(checks_results)/6_final.odb
CHECK_SYNTH_DB  ?= $(checks_results)/1_synth.odb
SCAN_SHIFT_DB   ?= $(checks_results)/3_place.odb

# Both SPEFs empty: parasitics estimated from placement, which the Gray
# table refuses. CHECK_REQUIRE_SPEF = 1 makes every timing check refuse it.
CHECK_SPEF_SLOW    ?=
CHECK_SPEF_FAST    ?= $(CHECK_SPEF_SLOW)
CHECK_REQUIRE_SPEF ?= 0

# Restart logs of the sign-off run, on RTL and on the final netlist
RESTART_RTL_LOGS  ?= $(checks_root)/build/signoff/ashtabula/bench/run.test=restart,*.log
RESTART_GATE_LOGS ?= $(checks_root)/build/signoff/ashtabula/gatesim/final/run.test=restart,*.log

CHECK_OUT      ?= $(checks_root)/build/checks
CHECK_THREADS  ?= 4

checks_env = CHECK_DB=$(CHECK_DB) \
             CHECK_SPEF_SLOW=$(CHECK_SPEF_SLOW) CHECK_SPEF_FAST=$(CHECK_SPEF_FAST) \
             CHECK_REQUIRE_SPEF=$(CHECK_REQUIRE_SPEF) CHECK_WORK=$(CHECK_OUT)/work

# $(1) script in scripts/, $(2) log name, $(3) more of the environment;
# fails with the script
checks_run = (set -o pipefail; $(checks_env) $(3) \
             openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit $(checks_root)/scripts/$(1) \
             2>&1 | tee $(CHECK_OUT)/$(2).log)

# $(1) demonstration target's log name, $(2) the line it must print, $(3)
# what was spoiled. The target succeeds only if the check failed on that line.
define checks_demo_verdict
	@if ! grep -q -F -- '$(2)' $(CHECK_OUT)/$(1).log; then \
	    echo "$(1): the check did not print '$(2)' for $(3)"; exit 1; \
	fi
	@echo "$(1): the check refused $(3), as it must"
endef

.PHONY: four-state four-state-demo scan-shift scan-shift-demo \
        clock-report clock-report-demo gray-table gray-table-demo \
        clock-slew clock-slew-demo utilization utilization-demo \
        restart-table restart-table-demo long-window long-window-demo \
        spares spares-demo worst-paths worst-paths-demo

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
four-state:
	$(checks_root)/scripts/four_state_reset.sh

# The same simulation on an RTL copy whose report queue output register has
# no reset must find rpt_valid unknown
four-state-demo:
	$(checks_root)/scripts/four_state_reset.sh --demo

# Bench run over a window of 65,600 samples, delays up to bit 16
LONG_WINDOW_OUT ?= $(CHECK_OUT)/long_window

long-window:
	LONG_WINDOW_OUT=$(LONG_WINDOW_OUT) $(checks_root)/scripts/long_window.sh

# The same run on an RTL copy whose repetition buffer has period_index[12]
# stuck at 0 must report a wrong delay
long-window-demo:
	LONG_WINDOW_OUT=$(LONG_WINDOW_OUT) $(checks_root)/scripts/long_window.sh --demo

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
# Clock trees
# ----------------------------------------------------------------------------
clock-report: $(CHECK_DB)
	@mkdir -p $(CHECK_OUT)
	$(call checks_run,clock_report.tcl,clock_report)

# Every clock buffer and inverter cut to x2 in RVT must miss the insertion
clock-report-demo: $(CHECK_DB)
	@mkdir -p $(CHECK_OUT)
	-$(call checks_run,clock_report.tcl,clock_report_demo,CHECK_DEMO=slow_tree)
	$(call checks_demo_verdict,clock_report_demo,FAIL  core_clk mean arrival,a tree of x2 buffers)
	$(call checks_demo_verdict,clock_report_demo,FAIL  lane0_clk mean arrival,a tree of x2 buffers)

# Clock tree slew in each mode, against the limit that the mode's SDC sets.
# Both modes run, and either miss fails.
clock-slew: $(CHECK_DB)
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	$(call checks_run,clock_slew.tcl,clock_slew_func,CHECK_SDC=$(checks_root)/constraints/ashtabula_func.sdc \
	    CLOCK_SLEW_FILE=$(CHECK_OUT)/clock_slew_func.txt) || status=1; \
	$(call checks_run,clock_slew.tcl,clock_slew_shift,CHECK_SDC=$(checks_root)/constraints/ashtabula_shift.sdc \
	    CLOCK_SLEW_FILE=$(CHECK_OUT)/clock_slew_shift.txt) || status=1; \
	exit $$status

# A copy of the functional SDC with its clock-path limit cut to 20 ps, below
# the worst register clock pin, must fail, and so must a copy without it
clock_slew_demo_folder = $(CHECK_OUT)/clock_slew_demo
clock_slew_limit_line  = ^set_max_transition -clock_path [0-9.]* \[all_clocks\]$$

clock-slew-demo: $(CHECK_DB)
	@mkdir -p $(clock_slew_demo_folder)/tight $(clock_slew_demo_folder)/none
	@grep -q -E '$(clock_slew_limit_line)' $(checks_root)/constraints/ashtabula_func.sdc || \
	    { echo "clock-slew-demo: ashtabula_func.sdc has no clock-path limit to change"; exit 1; }
	sed -E 's/$(clock_slew_limit_line)/set_max_transition -clock_path 20 [all_clocks]/' \
	    $(checks_root)/constraints/ashtabula_func.sdc > $(clock_slew_demo_folder)/tight/ashtabula_func.sdc
	sed -E '/$(clock_slew_limit_line)/d' \
	    $(checks_root)/constraints/ashtabula_func.sdc > $(clock_slew_demo_folder)/none/ashtabula_func.sdc
	-$(call checks_run,clock_slew.tcl,clock_slew_demo,CHECK_SDC=$(clock_slew_demo_folder)/tight/ashtabula_func.sdc \
	    CLOCK_SLEW_FILE=$(clock_slew_demo_folder)/tight/clock_slew_func.txt)
	$(call checks_demo_verdict,clock_slew_demo,  clock core_clk 20 ps,a 20 ps limit in the SDC copy)
	$(call checks_demo_verdict,clock_slew_demo,FAIL  every clock tree pin within the,a 20 ps limit in the SDC copy)
	-$(call checks_run,clock_slew.tcl,clock_slew_demo_none,CHECK_SDC=$(clock_slew_demo_folder)/none/ashtabula_func.sdc \
	    CLOCK_SLEW_FILE=$(clock_slew_demo_folder)/none/clock_slew_func.txt)
	$(call checks_demo_verdict,clock_slew_demo_none,FAIL  $(clock_slew_demo_folder)/none/ashtabula_func.sdc sets a transition limit,an SDC copy without the limit)

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
gray-table: $(CHECK_DB)
	@mkdir -p $(CHECK_OUT)
	$(call checks_run,gray_table.tcl,gray_table,GRAY_TABLE_FILE=$(CHECK_OUT)/gray_table.txt)

# One first synchronizer flop moved to the far end of the strip must miss
# both the delay and the skew
gray-table-demo: $(CHECK_DB)
	@mkdir -p $(CHECK_OUT)
	-$(call checks_run,gray_table.tcl,gray_table_demo,CHECK_DEMO=far_flop \
	    GRAY_TABLE_FILE=$(CHECK_OUT)/gray_table_demo.txt)
	$(call checks_demo_verdict,gray_table_demo,FAIL  longest bit delay,a far synchronizer flop)
	$(call checks_demo_verdict,gray_table_demo,FAIL  largest bus skew,a far synchronizer flop)
	-$(call checks_run,gray_table.tcl,gray_table_demo_bus,CHECK_DEMO=renamed_bus \
	    GRAY_TABLE_FILE=$(CHECK_OUT)/gray_table_demo_bus.txt)
	$(call checks_demo_verdict,gray_table_demo_bus,FAIL  cannot find the lane 2 read pointer,a renamed synchronizer)

# ----------------------------------------------------------------------------
# Link restarts
# ----------------------------------------------------------------------------
# $(1) log name, $(2) RTL logs, $(3) netlist logs, $(4) folder of the table;
# fails with the script
restart_table_run = (set -o pipefail; \
                     python3 $(checks_root)/scripts/restart_table.py --rtl '$(2)' --gates '$(3)' --out $(4) \
                     2>&1 | tee $(CHECK_OUT)/$(1).log)

restart-table:
	@mkdir -p $(CHECK_OUT)
	$(call restart_table_run,restart_table,$(RESTART_RTL_LOGS),$(RESTART_GATE_LOGS),$(CHECK_OUT))

# A copy of the first RTL log with restart 3 one core cycle later, given as
# both runs, must miss the equal latency. Its table goes to a folder of its
# own, so that it does not replace the real one.
restart_demo_folder  = $(CHECK_OUT)/restart_table_demo
restart_demo_log     = $(restart_demo_folder)/restart.log

restart-table-demo:
	@mkdir -p $(restart_demo_folder)
	@original=$$(ls $(RESTART_RTL_LOGS) 2>/dev/null | head -n 1); \
	if [ -z "$$original" ]; then echo "restart-table-demo: no log matches $(RESTART_RTL_LOGS)"; exit 1; fi; \
	awk '/^RESTART 3 / { for (i = 1; i <= NF; i++) if ($$i ~ /^frame_to_sample_cycles=/) { \
	         split($$i, field, "="); $$i = field[1] "=" (field[2] + 1); moved = 1 } } \
	     { print } END { exit !moved }' "$$original" > $(restart_demo_log) || \
	    { echo "restart-table-demo: $$original has no restart 3 to move"; exit 1; }; \
	echo "restart-table-demo: restart 3 of $$original moved one core cycle later"
	-$(call restart_table_run,restart_table_demo,$(restart_demo_log),$(restart_demo_log),$(restart_demo_folder))
	$(call checks_demo_verdict,restart_table_demo,FAIL  RTL restart.log: frame-pulse-to-sample latency,restart 3 one cycle later)

# ----------------------------------------------------------------------------
# Area and threshold voltage
# ----------------------------------------------------------------------------
utilization: $(CHECK_DB) $(CHECK_SYNTH_DB)
	@mkdir -p $(CHECK_OUT)
	$(call checks_run,utilization.tcl,utilization,CHECK_SYNTH_DB=$(CHECK_SYNTH_DB))

# The core cut to four fifths of its width, with every LVT cell made SLVT,
# must miss both targets
utilization-demo: $(CHECK_DB) $(CHECK_SYNTH_DB)
	@mkdir -p $(CHECK_OUT)
	-$(call checks_run,utilization.tcl,utilization_demo,CHECK_DEMO=thin_core CHECK_SYNTH_DB=$(CHECK_SYNTH_DB))
	$(call checks_demo_verdict,utilization_demo,FAIL  synthesized cells and macros fill,a thinner core)
	$(call checks_demo_verdict,utilization_demo,FAIL  SLVT,cells made SLVT)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
spares: $(CHECK_DB)
	@mkdir -p $(CHECK_OUT)
	$(call checks_run,spare_cells.tcl,spares)

# The same check with three clusters of one grid column in the centre
# removed must miss the count and the reach. One cluster alone leaves every
# cell within the reach, because the rows of the grid are 26.7 um apart. With
# the spare flops of one cluster clocked from a branch of the tree, it must
# miss the clock rule.
spares-demo: $(CHECK_DB)
	@mkdir -p $(CHECK_OUT)
	-$(call checks_run,spare_cells.tcl,spares_demo,CHECK_DEMO=remove)
	$(call checks_demo_verdict,spares_demo,FAIL  45 spare clusters,three removed clusters)
	$(call checks_demo_verdict,spares_demo,FAIL  every one of,three removed clusters)
	-$(call checks_run,spare_cells.tcl,spares_demo_branch,CHECK_DEMO=branch)
	$(call checks_demo_verdict,spares_demo_branch,FAIL  every spare flop clocked from a leaf,flops on a branch net)

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# Short excerpts of the worst setup and hold path of each mode and corner,
# from the path reports of a sign-off run's output folder
# (scripts/worst_paths.py); the demonstration cuts every report after its
# first path's header, which must fail.
WORST_PATHS_DIR ?= $(checks_root)/build/signoff/ashtabula

worst-paths:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; python3 $(checks_root)/scripts/worst_paths.py $(WORST_PATHS_DIR) | tee $(CHECK_OUT)/worst_paths.log

worst-paths-demo:
	@mkdir -p $(CHECK_OUT)
	-set -o pipefail; python3 $(checks_root)/scripts/worst_paths.py $(WORST_PATHS_DIR) --demo truncate \
	    > $(CHECK_OUT)/worst_paths_demo.log 2>&1
	$(call checks_demo_verdict,worst_paths_demo,WORST-PATHS FAIL: 12 reports not read,reports cut after their first header)
