SHELL := /bin/bash

include flow/final.mk
include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include tests/tests.mk
include scripts/correlate.mk
include scripts/power.mk
# The ECO's make files come after the checks, because eco/base.mk would otherwise set the
# checks' folder relative to where make runs, and the checks change into their folders.
include flow/eco_function.mk
include eco/source.mk
include eco/base.mk

SIGNOFF ?= signoff

.PHONY: all handoff signoff ci ci-function ci-eco ci-flow ci-equivalence ci-early ci-floorplan bench model cases

all: handoff

# hand-off views of both levels, once their layouts are built (flow/handoff.mk)
include flow/handoff.mk
handoff: gds-glcm abstract-glcm gds-top eco-top $(TOP_FINAL_TARGET)
	$(MAKE) handoff-files

# Every level from its sources to GDS, the sign-off command's release run on each, which
# compares the figures with runs/signoff.csv, then the hand-off and the own checks on the
# final layouts. A release run leaves out the kit's extra DRC rules at this size, so the
# partition's full run goes beside its release run. The top reads the partition's runs, for
# the levels check and for the partitions' power, so its figures are recorded after them by the
# checks that give them, and its release run follows, beside its DRC with the extra rules.
# The top's function ECO is made on release 1.1's final top only after the base check has
# shown the rebuilt layouts equal to that release's; a failed layout, base check or ECO ends
# the run with a failure. Every later step runs even where one before it failed, each failed
# step is listed in $(SIGNOFF_FAILED), and the run ends with a failure if any is listed.
SIGNOFF_BUILD ?= build/signoff
SIGNOFF_FAILED = $(SIGNOFF_BUILD)/failed_steps.txt
# the layout targets of the run's first stage
SIGNOFF_LAYOUTS ?= gds-glcm abstract-glcm gds-top eco-top
# $(1) step: lists the step as failed, for a command line that ends with || $(call signoff_failed,...)
signoff_failed = { mkdir -p $(SIGNOFF_BUILD); echo "$(1)" >> $(SIGNOFF_FAILED); echo "make signoff: $(1) failed"; }
FINAL_NETLISTS = SIM_GLCM_NETLIST=$(FLOW_BUILD)/tde_glcm/6_final.v SIM_TOP_NETLIST=$(FLOW_BUILD)/tde_top/$(TOP_FINAL)/6_final.v
FINAL_RTL = SIM_TOP_RTL="$(call design_files,$(TOP_DESIGN))"
# $(1) level, $(2) command beside its release run, $(3) its log
signoff_release = $(2) > $(3) 2>&1 & beside=$$!; \
	$(SIGNOFF) run signoff/$(1).toml --release || status=1; \
	wait $$beside || status=1; \
	grep -E "^(FAIL|SIGNOFF)" $(3)
# the checks that give the top's recorded figures
TOP_FIGURE_CHECKS = size,bench,placement,routing,power,slack,constrained,exceptions
# The extra rules' make is named through a variable, because make -n runs every line that
# names $(MAKE), and on this line that would start the release run.
drc_extra_top = $(MAKE) drc-extra-top
stage_time = @echo "stage $(1): $$(date -u +%H:%M:%S)"
signoff:
	mkdir -p $(SIGNOFF_BUILD)
	rm -f $(SIGNOFF_FAILED)
	$(call stage_time,layouts)
	$(if $(SIGNOFF_LAYOUTS),$(MAKE) $(SIGNOFF_LAYOUTS))
ifeq ($(TOP_FINAL),eco_function)
	$(call stage_time,function change of the top)
	$(MAKE) eco-base-check
	$(MAKE) eco-source synth-top-eco eco-function-top
endif
	$(call stage_time,sign-off of tde_glcm)
	@status=0; $(call signoff_release,tde_glcm,$(SIGNOFF) run signoff/tde_glcm.toml --out $(SIGNOFF_BUILD)/tde_glcm_full,\
		$(SIGNOFF_BUILD)/tde_glcm_full.log); test $$status -eq 0 || $(call signoff_failed,sign-off of tde_glcm)
	$(call stage_time,the top's figures)
	$(SIGNOFF) run signoff/$(TOP_SIGNOFF).toml --record --only $(TOP_FIGURE_CHECKS) --out $(SIGNOFF_BUILD)/$(TOP_SIGNOFF)_figures \
		|| $(call signoff_failed,figures of $(TOP_SIGNOFF))
	$(call stage_time,sign-off of $(TOP_SIGNOFF))
	@status=0; $(call signoff_release,$(TOP_SIGNOFF),$(drc_extra_top),$(SIGNOFF_BUILD)/$(TOP_SIGNOFF)_extra.log); \
		test $$status -eq 0 || $(call signoff_failed,sign-off of $(TOP_SIGNOFF))
	$(call stage_time,hand-off)
	$(MAKE) handoff-files || $(call signoff_failed,hand-off files)
	$(call stage_time,correlation and power)
	$(MAKE) -k correlate power-runs || $(call signoff_failed,correlation and power)
	$(call stage_time,own checks)
	$(MAKE) -k checks check-ir-bist check-floorplan-glcm check-floorplan-top bist-fault \
		check-handoff-sdc check-model-top check-model-glcm cell-counts buffer-removal-bad check-spare-chains-bad \
		eco-base-check-bad eco-release-bad eco-cases-check-bad || $(call signoff_failed,own checks)
	$(call stage_time,simulations)
	$(MAKE) -k scan-shift-spare-bad scan-shift reset-xcheck reset-xcheck-netlist $(FINAL_NETLISTS) $(FINAL_RTL) \
		|| $(call signoff_failed,simulations)
	$(MAKE) handoff-manifest || $(call signoff_failed,hand-off manifest)
	$(call stage_time,end)
	@if test -s $(SIGNOFF_FAILED); then echo "make signoff: FAILED steps:"; sed 's/^/  /' $(SIGNOFF_FAILED); exit 1; fi
	@echo "make signoff: every step passed"

# The release run's status on stand-ins for make and the sign-off command, with the layouts
# taken as built and release 1.1's top, so that no ECO is made: where every step fails, each
# of the eight is listed and the run fails; where every step passes, none is listed and it passes.
SIGNOFF_STATUS_BAD = build/checks/signoff_status_bad
signoff_status_make = $(MAKE) --no-print-directory signoff TOP_FINAL=eco SIGNOFF_LAYOUTS= MAKE=$(1) SIGNOFF=$(1) \
	SIGNOFF_BUILD=$(SIGNOFF_STATUS_BAD)/$(1) > $(SIGNOFF_STATUS_BAD)/$(1).log 2>&1

.PHONY: signoff-status-bad
signoff-status-bad:
	rm -rf $(SIGNOFF_STATUS_BAD)
	mkdir -p $(SIGNOFF_STATUS_BAD)
	! $(call signoff_status_make,false)
	cat $(SIGNOFF_STATUS_BAD)/false.log
	test $$(wc -l < $(SIGNOFF_STATUS_BAD)/false/failed_steps.txt) -eq 8
	grep -q "^make signoff: FAILED steps:$$" $(SIGNOFF_STATUS_BAD)/false.log
	$(call signoff_status_make,true)
	test ! -e $(SIGNOFF_STATUS_BAD)/true/failed_steps.txt
	grep -q "^make signoff: every step passed$$" $(SIGNOFF_STATUS_BAD)/true.log
	@echo "signoff-status-bad: failed steps fail the release run, logs in $(SIGNOFF_STATUS_BAD)"

# The top's DRC with the kit's extra rules, which its configuration leaves out at this size:
# about an hour on single cores, run outside CI from a run-time copy of the configuration
DRC_EXTRA_CONFIGURATION ?= signoff/$(TOP_SIGNOFF).toml
DRC_EXTRA = $(SIGNOFF_BUILD)/$(basename $(notdir $(DRC_EXTRA_CONFIGURATION)))_extra
.PHONY: drc-extra-top
drc-extra-top:
	mkdir -p $(SIGNOFF_BUILD)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(DRC_EXTRA_CONFIGURATION) > $(DRC_EXTRA).toml
	grep -q "^extra_rules = true$$" $(DRC_EXTRA).toml
	$(SIGNOFF) run $(DRC_EXTRA).toml --only drc --out $(DRC_EXTRA)

# Sign-off's power of each instance summed by cell class, from the partition's full run and the
# top's figures run of make signoff; and the top's setup-repair cells by the block that the worst
# path through each one ends in, on the flow's parasitics of its final layout
.PHONY: power-by-class setup-repair-paths
power-by-class:
	python3 scripts/power_by_class.py --partition-dir $(FLOW_BUILD)/tde_glcm --top-dir $(FLOW_BUILD)/tde_top \
		--top-ecos $(TOP_ECOS) --partition-power $(SIGNOFF_BUILD)/tde_glcm_full/power/instances.tsv \
		--top-power $(SIGNOFF_BUILD)/$(TOP_SIGNOFF)_figures/power/instances.tsv | tee $(CHECKS_BUILD)/power_by_class.txt

setup-repair-paths:
	mkdir -p $(CHECKS_BUILD)
	$(call orfs,tde_top) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/setup_repair_paths.tcl \
		RUN_LOG_NAME_STEM=setup_repair_paths REPORT_DB=$(TOP_FINAL)/6_final.odb REPORT_SDC=$(TOP_FINAL)/6_final.sdc \
		REPORT_SPEF=$(FLOW_BUILD)/tde_top/$(TOP_FINAL)/6_final.spef REPORT_OUT=$(CHECKS_BUILD)/setup_repair_paths.txt
	python3 scripts/setup_repair_paths.py $(CHECKS_BUILD)/setup_repair_paths.txt | tee $(CHECKS_BUILD)/setup_repair_paths.rpt

# placed standard cells of both levels and of the chip by class, from the stage DEFs
.PHONY: cell-counts cell-counts-bad
cell-counts:
	python3 scripts/count_cells.py --partition-dir $(FLOW_BUILD)/tde_glcm --top-dir $(FLOW_BUILD)/tde_top \
		--top-ecos $(TOP_ECOS) --output $(CHECKS_BUILD)/cell_counts.rst

# The stage DEFs linked into a copy, where the partition's floorplan DEF declares one
# component more than it lists and then the top's clock tree DEF is missing.
CELL_COUNTS_BAD = $(CHECKS_BUILD)/cell_counts_bad
cell_counts_source = $(abspath $(FLOW_BUILD))
cell_counts_bad = ! python3 scripts/count_cells.py --partition-dir $(CELL_COUNTS_BAD)/tde_glcm \
	--top-dir $(CELL_COUNTS_BAD)/tde_top --top-ecos $(TOP_ECOS) > $(CELL_COUNTS_BAD)/$(1).log 2>&1

cell-counts-bad:
	rm -rf $(CELL_COUNTS_BAD)
	mkdir -p $(CELL_COUNTS_BAD)/tde_glcm $(addprefix $(CELL_COUNTS_BAD)/tde_top/,$(TOP_ECOS))
	ln -s $(cell_counts_source)/tde_glcm/*.def $(CELL_COUNTS_BAD)/tde_glcm/
	ln -s $(cell_counts_source)/tde_top/*.def $(CELL_COUNTS_BAD)/tde_top/
	$(foreach eco,$(TOP_ECOS),ln -s $(cell_counts_source)/tde_top/$(eco)/6_final.def $(CELL_COUNTS_BAD)/tde_top/$(eco)/ &&) true
	rm $(CELL_COUNTS_BAD)/tde_glcm/2_1_floorplan.def
	awk '/^COMPONENTS [0-9]+ ;$$/ { $$2 = $$2 + 1 } { print }' $(cell_counts_source)/tde_glcm/2_1_floorplan.def \
		> $(CELL_COUNTS_BAD)/tde_glcm/2_1_floorplan.def
	$(call cell_counts_bad,count)
	cat $(CELL_COUNTS_BAD)/count.log
	listed=$$(awk '/^COMPONENTS [0-9]+ ;$$/ { print $$2; exit }' $(cell_counts_source)/tde_glcm/2_1_floorplan.def); \
	grep -q "^cell_counts: .*/2_1_floorplan.def: COMPONENTS declares $$((listed + 1)) components, $$listed read$$" \
		$(CELL_COUNTS_BAD)/count.log
	ln -sf $(cell_counts_source)/tde_glcm/2_1_floorplan.def $(CELL_COUNTS_BAD)/tde_glcm/2_1_floorplan.def
	rm $(CELL_COUNTS_BAD)/tde_top/4_cts.def
	$(call cell_counts_bad,missing)
	cat $(CELL_COUNTS_BAD)/missing.log
	grep -q "^cell_counts: missing stage DEF .*/tde_top/4_cts.def$$" $(CELL_COUNTS_BAD)/missing.log

# the test command of the repository, run by CI on every landing
ci: ci-function ci-eco ci-flow ci-equivalence ci-early ci-floorplan signoff-status-bad

ci-function:
	$(SIGNOFF) run signoff/tde_top.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/tde_glcm.toml --only lock,design

# the function ECO's bench, coverage and mutants on the patched copy of the sources
# the ECO's checks on the patched copy, and its cases against the patched model
ci-eco: eco-source
	$(SIGNOFF) run signoff/tde_top_eco.toml --only lock,design,bench,coverage,mutants
	$(MAKE) eco-cases-check eco-cases-check-bad

ci-flow: global-tde_glcm

ci-equivalence: global-tde_glcm
	$(MAKE) equiv-glcm GLCM_NETLIST=$(FLOW_BUILD)/tde_glcm/3_3_place_gp.v

ci-early: global-tde_glcm synth-top
	$(SIGNOFF) run signoff/tde_glcm.toml --early $(FLOW_BUILD)/tde_glcm/3_3_place_gp.def
	$(SIGNOFF) run signoff/tde_top.toml --early build/synth/tde_top/synth.v

# the check on the placed partition, and on a copy with a turned bank and a pin on the wrong edge, which it must reject
ci-floorplan: global-tde_glcm
	$(MAKE) check-floorplan-glcm
	$(MAKE) check-floorplan-bad

bench:
	$(SIGNOFF) run signoff/tde_top.toml --only lock,design,bench

model:
	python3 model/update_path.py

cases:
	python3 model/make_cases.py
