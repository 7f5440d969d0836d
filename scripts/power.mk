# Power of the testbench runs on the final netlists of both levels, at the typical corner
# with sign-off's parasitics. The functional IR checks take the heaviest functional run.
POWER_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
POWER_FOLDER ?= power
POWER_BUILD = $(CHECKS_BUILD)/$(POWER_FOLDER)
POWER_TABLE = $(POWER_BUILD)/power_runs.tsv
POWER_SIGNOFF ?= $(POWER_PROJECT)/build/signoff
POWER_GLCM_NETLIST ?= $(CHECKS_FLOW)/tde_glcm/6_final.v
POWER_TOP_NETLIST ?= $(CHECKS_FLOW)/tde_top/$(TOP_FINAL)/6_final.v
POWER_GLCM_SPEF ?= $(POWER_SIGNOFF)/tde_glcm/parasitics/$(stdcell_corner_typ).spef
POWER_TOP_SPEF ?= $(POWER_SIGNOFF)/$(TOP_SIGNOFF)/parasitics/$(stdcell_corner_typ).spef
POWER_INSTANCES ?= u_glcm0 u_glcm1 u_glcm2 u_glcm3
POWER_ANNOTATED_PCT ?= 95
POWER_RUNS ?= workload hazards capture bist

# the bench as the final top's design description lists it, and the window monitor beside it
power_bench = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' \
	$(POWER_PROJECT)/$(TOP_DESIGN) $(1))
POWER_BENCH := $(addprefix $(POWER_PROJECT)/,$(call power_bench,files))
POWER_PLUSARGS := $(call power_bench,plusargs)
POWER_GLCM_SIM ?= $(POWER_GLCM_NETLIST)
POWER_SIM_FILES = $(abspath $(POWER_TOP_NETLIST) $(POWER_GLCM_SIM)) $(SIM_CELLS) $(SIM_MACROS) $(POWER_BENCH) \
	$(POWER_PROJECT)/tests/power/power_window.sv
power_sim = $(SIM_RUN) --top tde_top_tb --top power_window $(POWER_SIM_FILES) +test=$(1)

# constraints and window of each run
power_mode = $(or $(power_mode_$(1)),func)
power_mode_capture = capture
power_mode_bist = bist
power_window = $(if $(filter bist,$(1)),bist,stream)

# $(1) run
power_settings = POWER_RUN=$(1) POWER_MODE=$(call power_mode,$(1)) POWER_SCOPE=tde_top_tb/dut POWER_TOP=tde_top \
	POWER_LIBS="$(call checks_libs,tde_glcm,typ) $(foreach macro,$(CHECKS_SRAMS_tde_top),$(CHECKS_SRAM)/lib/$(macro)_$(sram_corner_typ).lib)" \
	POWER_NETLISTS="$(abspath $(POWER_GLCM_NETLIST) $(POWER_TOP_NETLIST))" POWER_INSTANCES="$(POWER_INSTANCES)" \
	POWER_SDC=$(CHECKS_PROJECT)/constraints/tde_top.$(call power_mode,$(1)).sdc POWER_CLOCK=clk \
	POWER_SPEF=$(POWER_TOP_SPEF) POWER_BLOCK_SPEF=$(POWER_GLCM_SPEF) POWER_MEMORIES="$(CHECKS_SRAMS_tde_glcm) $(CHECKS_SRAMS_tde_top)" \
	POWER_ANNOTATED_PCT=$(POWER_ANNOTATED_PCT) POWER_ACTIVITY=activity.saif POWER_ROW=row.tsv POWER_UNITS=units.tsv

# One run: the whole bench, which must pass and gives the measured window, then the same
# run cut at the window's end with the activity of every net recorded from its start, then
# the power session. $(1) run
define power_run
( folder=$(POWER_BUILD)/$(1); rm -rf $$folder; mkdir -p $$folder; cd $$folder; \
	test -n "$(filter +test=$(1),$(POWER_PLUSARGS))" || { echo "MISS bench: no run +test=$(1) in the bench's list"; exit 2; }; \
	start=$$(date +%s); \
	$(call power_sim,$(1)) +power_window=$(call power_window,$(1)) > window.log 2>&1; \
	grep -E "^(FIGURE|BENCH|POWER_WINDOW)" window.log; \
	grep -qx "BENCH PASS" window.log || { echo "MISS bench: $(1) fails on the netlists, log in $$folder/window.log"; exit 1; }; \
	read kind first last cycles <<< "$$(sed -n 's/^POWER_WINDOW //p' window.log)"; \
	test "$$first" -ge 0 -a "$$last" -gt "$$first" -a "$$cycles" -gt 0 2> /dev/null \
		|| { echo "MISS window: $(1) has no complete window"; exit 1; }; \
	echo "$(1): bench run $$(( $$(date +%s) - start )) s, window of $$cycles cycles from $$first to $$last ps"; \
	start=$$(date +%s); \
	$(call power_sim,$(1)) +power_window=$$kind +power_stop_ps=$$last \
		$(call sim_activity,activity.saif,tde_top_tb.dut,$$first) > activity.log 2>&1; \
	grep -q "^POWER_WINDOW $$kind $$first " activity.log && grep -q "^POWER_STOP $$last$$" activity.log \
		&& ! grep -q "^BENCH FAIL" activity.log && test -s activity.saif \
		|| { echo "MISS activity: the second run of $(1) leaves its window, log in $$folder/activity.log"; exit 1; }; \
	echo "$(1): activity run $$(( $$(date +%s) - start )) s"; \
	start=$$(date +%s); \
	$(call power_settings,$(1)) POWER_CYCLES=$$cycles $(CHECKS_STA) -no_init -no_splash -threads $(CHECKS_THREADS) \
		-exit $(CHECKS_SCRIPTS)/power_run.tcl > power.log 2>&1; \
	result=$$?; grep -E "^(FIGURE|MISS|activity: |clock: |memories: )" power.log; \
	echo "$(1): power $$(( $$(date +%s) - start )) s, exit $$result, log in $$folder/power.log"; exit $$result )
endef

.PHONY: power-runs power-runs-bad check-ir-bist

# The table is written only when every run was simulated and annotated, so that the IR
# checks never take a figure from part of the runs.
power-runs:
	@rm -f $(POWER_TABLE) $(POWER_BUILD)/power_units.tsv
	@status=0; \
	$(foreach run,$(POWER_RUNS),$(call power_run,$(run)) || status=1;) \
	test $$status -eq 0 || { echo "power-runs: FAILED, no table written"; exit 1; }
	python3 $(CHECKS_SCRIPTS)/power_table.py join --out $(POWER_TABLE) --instances "$(POWER_INSTANCES)" \
		$(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run)/row.tsv)
	( printf 'run\tlevel\tunit\tmw\n'; cat $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run)/units.tsv) ) \
		> $(POWER_BUILD)/power_units.tsv

# the partition simulated from its RTL, whose nets the final netlist does not name
power-runs-bad:
	@! $(MAKE) --no-print-directory power-runs POWER_FOLDER=power_bad POWER_RUNS=workload \
		POWER_GLCM_SIM="$(addprefix $(POWER_PROJECT)/,$(GLCM_FILES))"
	grep -q "^MISS activity: .* of the pins annotated" $(CHECKS_BUILD)/power_bad/workload/power.log
	test ! -e $(CHECKS_BUILD)/power_bad/power_runs.tsv
	@echo "power runs reject the activity of another netlist"

# Static IR drop at 1.25 times the memory BIST run's power, at each level alone and flat,
# for the integrator. BIST is a test mode, so the drops are shown against the functional
# limits but not held to them, and the target fails only when a run stops before both
# rails are solved. The functional path of the checks serves, because the BIST
# constraints are the functional ones.
IR_BIST_BUILD = $(CHECKS_BUILD)/ir_bist
power_figure = $(shell python3 $(CHECKS_SCRIPTS)/power_table.py figure $(POWER_TABLE) $(1) $(2))
ir_bist_logs = $(IR_BIST_BUILD)/tde_glcm/ir_func.log $(IR_BIST_BUILD)/tde_top/ir_func.log $(IR_BIST_BUILD)/flat_ir/flat.log

check-ir-bist:
	rm -rf $(IR_BIST_BUILD)
	-$(MAKE) --no-print-directory -k check-ir-func check-ir-flat CHECKS_BUILD=$(IR_BIST_BUILD) \
		IR_POWER_MW_tde_glcm=$(call power_figure,bist,tde_glcm) IR_POWER_MW_tde_top=$(call power_figure,bist,tde_top) \
		IR_FLAT_POWER_MW=$(call power_figure,bist,tde_glcm) IR_FLAT_TOP_POWER_MW=$(call power_figure,bist,tde_top)
	@status=0; \
	for log in $(ir_bist_logs); do \
		for net in VDD VSS; do \
			grep -qE "^FIGURE [a-z_]+\.ir_(func|flat)_$${net}_pct " $$log 2> /dev/null \
				|| { echo "check-ir-bist: no $$net drop in $$log"; status=1; }; \
		done; \
	done; \
	test $$status -eq 0 || { echo "check-ir-bist: FAILED, a run stopped before both rails were solved"; exit 1; }; \
	echo "memory BIST at $(IR_SCALE) times its power, in $(IR_BIST_BUILD):"; \
	grep -hE "^(FIGURE [a-z_]+\.(power_func_mw|ir_flat_power_mw|ir_(func|flat)_(VDD|VSS)_pct) |check_ir_)" $(ir_bist_logs); \
	awk 'BEGIN { printf "functional limits, shown and not held: partition %.3f%%, top %.3f%%, flat %.3f%%\n", \
		$(IR_SHARE_tde_glcm) * $(IR_SCALE), $(IR_SHARE_tde_top) * $(IR_SCALE), $(IR_FLAT_LIMIT) }'
