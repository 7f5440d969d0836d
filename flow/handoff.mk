# Hand-off of both levels: GDS, abstract, timing models, final netlist, sign-off's
# parasitics and the constraints of every mode at every corner, with a manifest of the
# run. Every folder can be named on the command line.
HANDOFF_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF ?= $(HANDOFF_PROJECT)/build/handoff
HANDOFF_FLOW ?= $(HANDOFF_PROJECT)/build/flow
HANDOFF_SIGNOFF ?= $(HANDOFF_PROJECT)/build/signoff
HANDOFF_CHECKS ?= $(HANDOFF_PROJECT)/build/checks/handoff
HANDOFF_THREADS ?= 4
HANDOFF_STA ?= sta
HANDOFF_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
HANDOFF_SRAM ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SIGNOFF ?= signoff
RUN_NAME ?= unnamed

HANDOFF_LEVELS = tde_glcm tde_top
HANDOFF_MODES = func shift capture bist
HANDOFF_CORNERS = slow typ fast

# sign-off's corners, and the kit's views at each
handoff_signoff_slow = slow_1p08V_125C
handoff_signoff_typ = typ_1p20V_25C
handoff_signoff_fast = fast_1p32V_m40C
handoff_sram_slow = slow_1p08V_125C
handoff_sram_typ = typ_1p20V_25C
handoff_sram_fast = fast_1p32V_m55C
handoff_srams_tde_glcm = RM_IHPSG13_2P_512x16_c2_bm_bist
handoff_srams_tde_top = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# the final layout of each level, the top's after its last ECO, and the configuration that extracts it
handoff_layout_tde_glcm = $(HANDOFF_FLOW)/tde_glcm/6_final
handoff_layout_tde_top = $(HANDOFF_FLOW)/tde_top/$(TOP_FINAL)/6_final
handoff_configuration_tde_glcm = tde_glcm
handoff_configuration_tde_top = $(TOP_SIGNOFF)

# $(1) level, $(2) corner
handoff_libs = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(handoff_signoff_$(2)).lib \
	$(foreach macro,$(handoff_srams_$(1)),$(HANDOFF_SRAM)/$(macro)_$(handoff_sram_$(2)).lib) \
	$(if $(filter tde_top,$(1)),$(HANDOFF_FLOW)/tde_glcm/tde_glcm_$(2).lib)
handoff_spef = $(HANDOFF)/$(1)/$(1)_$(2).spef
handoff_parasitics = $(HANDOFF_SIGNOFF)/$(handoff_configuration_$(1))/parasitics/$(handoff_signoff_$(2)).spef
handoff_sdc = $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc

# files of the hand-off
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(call handoff_spef,$(1),$(corner))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(1),$(mode),$(corner))))

# The IR reports come from the IR checks, which run after sign-off, so the manifest is a
# step of its own, run once they have run; a missing report stops it. A report goes to the
# partition when its name holds tde_glcm, else to the top.
HANDOFF_IR_REPORTS ?=
HANDOFF_IR_REPORTS_tde_glcm ?= $(foreach report,$(HANDOFF_IR_REPORTS),$(if $(findstring tde_glcm,$(notdir $(report))),$(report)))
HANDOFF_IR_REPORTS_tde_top ?= $(filter-out $(HANDOFF_IR_REPORTS_tde_glcm),$(HANDOFF_IR_REPORTS))

.PHONY: handoff-files handoff-manifest
handoff-files: $(TOP_FINAL_TARGET) $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# layout, netlist and sign-off's parasitics of each level
# Sign-off's extraction is run on its own where its files are missing or older than the
# layout, because the full sign-off run comes after the hand-off. Each run empties the
# level's folder first.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(handoff_layout_$(1)).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(handoff_layout_$(1)).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_parasitics,$(1),$(corner))) &: $(handoff_layout_$(1)).def
	cd $(HANDOFF_PROJECT) && $(SIGNOFF) run signoff/$(handoff_configuration_$(1)).toml --only parasitics \
		--out $(HANDOFF_SIGNOFF)/$(handoff_configuration_$(1))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

define handoff_level_corner
$(call handoff_spef,$(1),$(2)): $(call handoff_parasitics,$(1),$(2))
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_level_corner,$(level),$(corner)))))

# the partition's abstract and timing views, as its flow wrote them
$(HANDOFF)/tde_glcm/tde_glcm.lef: $(HANDOFF_FLOW)/tde_glcm/tde_glcm.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tde_glcm/tde_glcm_%.lib: $(HANDOFF_FLOW)/tde_glcm/tde_glcm_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The top's abstract, from its final database by the layout tool.
HANDOFF_VIEWS_SDC ?= $(HANDOFF_PROJECT)/constraints/views/tde_top.sdc
HANDOFF_VIEWS_SCRIPT = $(HANDOFF_PROJECT)/flow/scripts/write_views.tcl
$(HANDOFF)/tde_top/tde_top.lef: $(handoff_layout_tde_top).odb $(HANDOFF_VIEWS_SCRIPT)
	@mkdir -p $(@D) $(HANDOFF_CHECKS)/tde_top
	VIEWS_DB=$(handoff_layout_tde_top).odb VIEWS_LEF=$@ \
		$(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_VIEWS_SCRIPT) \
		> $(HANDOFF_CHECKS)/tde_top/views_lef.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(HANDOFF_CHECKS)/tde_top/views_lef.log; exit 1; }
	grep -E '^(pins|supply|obstructions):' $(HANDOFF_CHECKS)/tde_top/views_lef.log

# The top's timing model at each corner, from its final DEF with sign-off's parasitics of
# that corner, one corner a session. VIEWS_TIMER names the timer that writes it, by default
# the layout tool with its settings for views; the same script runs in the open timer.
VIEWS_TIMER ?= $(OPENROAD_EXE)
HANDOFF_SRAM_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
HANDOFF_MODEL_SCRIPT = $(HANDOFF_PROJECT)/flow/scripts/write_models.tcl
handoff_lefs = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(handoff_srams_$(1)),$(HANDOFF_SRAM_LEF)/$(macro).lef) \
	$(if $(filter tde_top,$(1)),$(HANDOFF_FLOW)/tde_glcm/tde_glcm.lef)
# $(1) level, $(2) corner, $(3) constraints, $(4) model, $(5) log
handoff_model = MODEL_LEFS="$(call handoff_lefs,$(1))" MODEL_LIBS="$(call handoff_libs,$(1),$(2))" \
	MODEL_DEF=$(handoff_layout_$(1)).def MODEL_SPEF=$(call handoff_spef,$(1),$(2)) MODEL_SDC=$(3) \
	MODEL_CORNER=$(2) MODEL_LIBERTY=$(4) \
	$(VIEWS_TIMER) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(HANDOFF_MODEL_SCRIPT) > $(5) 2>&1 \
	|| { rm -f $(4); tail -n 20 $(5); exit 1; }; \
	grep -E '^(model|worst slack)' $(5)

$(HANDOFF)/tde_top/tde_top_%.lib: $(handoff_layout_tde_top).def $(HANDOFF)/tde_top/tde_top_%.spef \
		$(HANDOFF_FLOW)/tde_glcm/tde_glcm_%.lib $(HANDOFF_FLOW)/tde_glcm/tde_glcm.lef $(HANDOFF_VIEWS_SDC) \
		$(HANDOFF_MODEL_SCRIPT) $(wildcard $(HANDOFF_PROJECT)/constraints/tde_top.*.sdc)
	@mkdir -p $(@D) $(HANDOFF_CHECKS)/tde_top
	@$(call handoff_model,tde_top,$*,$(HANDOFF_VIEWS_SDC),$@,$(HANDOFF_CHECKS)/tde_top/views_$*.log)

# The partition's timing models written the same way, under its views constraints, into a
# folder of their own beside the flow's views, which the hand-off keeps. check-model-glcm
# takes them with MODEL_VIEWS_tde_glcm=$(GLCM_VIEWS_OPEN).
GLCM_VIEWS_OPEN ?= $(HANDOFF_PROJECT)/build/views/tde_glcm
GLCM_VIEWS_SDC ?= $(HANDOFF_PROJECT)/constraints/tde_glcm.views.sdc

.PHONY: glcm-views-open
glcm-views-open: $(foreach corner,$(HANDOFF_CORNERS),$(GLCM_VIEWS_OPEN)/tde_glcm_$(corner).lib)

$(GLCM_VIEWS_OPEN)/tde_glcm_%.lib: $(handoff_layout_tde_glcm).def $(HANDOFF)/tde_glcm/tde_glcm_%.spef $(GLCM_VIEWS_SDC) \
		$(HANDOFF_MODEL_SCRIPT) $(wildcard $(HANDOFF_PROJECT)/constraints/tde_glcm.*.sdc)
	@mkdir -p $(@D)
	@$(call handoff_model,tde_glcm,$*,$(GLCM_VIEWS_SDC),$@,$(GLCM_VIEWS_OPEN)/views_$*.log)

# Constraints by mode and corner, as the timer reads them on the final netlist with
# sign-off's parasitics of the corner, written out so that they need none of the helpers
# that they source.
HANDOFF_SDC_SCRIPT = $(HANDOFF_PROJECT)/flow/scripts/write_handoff_sdc.tcl
define handoff_sdc_rule
$(call handoff_sdc,$(1),$(2),$(3)): $(HANDOFF)/$(1)/$(1).v $(call handoff_spef,$(1),$(3)) $(HANDOFF_SDC_SCRIPT) \
		$(wildcard $(HANDOFF_PROJECT)/constraints/$(1).*.sdc) $(call handoff_libs,$(1),$(3))
	@mkdir -p $(HANDOFF_CHECKS)/$(1)
	SDC_LIBS="$(call handoff_libs,$(1),$(3))" SDC_NETLIST=$(HANDOFF)/$(1)/$(1).v SDC_TOP=$(1) \
		SDC_SPEF=$(call handoff_spef,$(1),$(3)) SDC_SOURCE=$(HANDOFF_PROJECT)/constraints/$(1).$(2).sdc \
		SDC_MODE=$(2) SDC_CORNER=$(handoff_signoff_$(3)) SDC_OUT=$$@ \
		$(HANDOFF_STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SDC_SCRIPT) \
		> $(HANDOFF_CHECKS)/$(1)/write_sdc_$(2)_$(3).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_CHECKS)/$(1)/write_sdc_$(2)_$(3).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# manifest of each level: every file with its view, corner, mode, checksum and the run
HANDOFF_COMMIT = $(or $(shell git -C $(HANDOFF_PROJECT) rev-parse --short HEAD 2> /dev/null),unknown)
HANDOFF_TREE = $(if $(shell git -C $(HANDOFF_PROJECT) status --porcelain --untracked-files=no 2> /dev/null),modified,clean)
handoff-manifest:
	$(foreach level,$(HANDOFF_LEVELS),rm -rf $(HANDOFF)/$(level)/ir && mkdir -p $(HANDOFF)/$(level)/ir && \
		$(foreach report,$(HANDOFF_IR_REPORTS_$(level)),cp $(report) $(HANDOFF)/$(level)/ir/ &&) \
		python3 $(HANDOFF_PROJECT)/flow/scripts/handoff_manifest.py $(HANDOFF)/$(level) --level $(level) \
		--commit $(HANDOFF_COMMIT) --tree $(HANDOFF_TREE) --run "$(RUN_NAME)" --modes $(HANDOFF_MODES) \
		--corners $(foreach corner,$(HANDOFF_CORNERS),$(corner):$(handoff_signoff_$(corner))) \
		--ir-modes func shift --ir-reports $(notdir $(HANDOFF_IR_REPORTS_$(level))) &&) true

# The written constraints read in a bare timer, with no helper, on the final netlist: each
# mode and corner must give the worst slacks of the source constraints, overall, from the
# inputs and to the outputs. One session reads the source, the other the hand-off file.
HANDOFF_SDC_TOLERANCE ?= 0.001
HANDOFF_CHECK_SCRIPT = $(HANDOFF_PROJECT)/scripts/check_handoff_sdc.tcl
# $(1) level, $(2) mode, $(3) corner, $(4) step, $(5) constraints, $(6) log name
handoff_sdc_session = ( mkdir -p $(HANDOFF_CHECKS)/$(1) && cd $(HANDOFF_CHECKS)/$(1) && \
	CHECK_LIBS="$(call handoff_libs,$(1),$(3))" CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v CHECK_TOP=$(1) \
	CHECK_SPEF=$(call handoff_spef,$(1),$(3)) CHECK_CORNER=$(3) SDC_STEP=$(4) CHECK_SDC=$(5) \
	SDC_FIGURES=$(HANDOFF_CHECKS)/$(1)/sdc_$(2)_$(3).figures SDC_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
	$(HANDOFF_STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_CHECK_SCRIPT) > $(6).log 2>&1; \
	result=$$?; grep -E '^(FIGURE|MISS|[a-z_]+: )' $(6).log; \
	echo "$(1) $(6): exit $$result, log in $(HANDOFF_CHECKS)/$(1)/$(6).log"; exit $$result )

define handoff_sdc_check
.PHONY: check-handoff-sdc-$(1)-$(2)-$(3)
check-handoff-sdc-$(1)-$(2)-$(3): $(call handoff_sdc,$(1),$(2),$(3))
	@$$(call handoff_sdc_session,$(1),$(2),$(3),source,$(HANDOFF_PROJECT)/constraints/$(1).$(2).sdc,sdc_$(2)_$(3)_source)
	@$$(call handoff_sdc_session,$(1),$(2),$(3),written,$(call handoff_sdc,$(1),$(2),$(3)),sdc_$(2)_$(3)_written)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_check,$(level),$(mode),$(corner))))))

.PHONY: check-handoff-sdc check-handoff-sdc-bad
check-handoff-sdc: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	check-handoff-sdc-$(level)-$(mode)-$(corner))))

# the top's functional constraints at the slow corner with the reference pins taken out, so
# that every port budget counts from the clock edge
check-handoff-sdc-bad: check-handoff-sdc-tde_top-func-slow
	tclsh $(HANDOFF_PROJECT)/tests/cases/sdc_budgets_from_edge.tcl $(call handoff_sdc,tde_top,func,slow) \
		$(HANDOFF_CHECKS)/tde_top/sdc_from_edge.sdc
	@! $(call handoff_sdc_session,tde_top,func,slow,written,$(HANDOFF_CHECKS)/tde_top/sdc_from_edge.sdc,sdc_bad)
	grep -q "^MISS input_setup:" $(HANDOFF_CHECKS)/tde_top/sdc_bad.log
	grep -q "^MISS output_hold:" $(HANDOFF_CHECKS)/tde_top/sdc_bad.log

# A level's timing model at the slow and fast corners against the full level at its ports,
# under the functional constraints. Inputs take the edge that the board's driver gives into
# 30 fF at each corner. The tolerance is derived in the plan (section Hand-off).
MODEL_TOLERANCE ?= 0.020
MODEL_CORNERS ?= slow fast
MODEL_MODE ?= func
model_input_slew_slow = 0.075
model_input_slew_fast = 0.032
MODEL_SCRIPT = $(HANDOFF_PROJECT)/scripts/check_model.tcl
# $(1) level, $(2) corner, $(3) step, $(4) log name, $(5) more settings
model_session = ( mkdir -p $(HANDOFF_CHECKS)/$(1) && cd $(HANDOFF_CHECKS)/$(1) && \
	MODEL_STEP=$(3) MODEL_TOP=$(1) CHECK_CORNER=$(2) MODEL_INPUT_SLEW=$(model_input_slew_$(2)) \
	MODEL_FIGURES=$(HANDOFF_CHECKS)/$(1)/model_full_$(2).tsv MODEL_WRAPPER=$(HANDOFF_CHECKS)/$(1)/model_wrapper.v \
	MODEL_PORT_SDC=$(HANDOFF_CHECKS)/$(1)/model_ports_$(2).sdc MODEL_TOLERANCE=$(MODEL_TOLERANCE) $(5) \
	$(HANDOFF_STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(MODEL_SCRIPT) > $(4).log 2>&1; \
	result=$$?; grep -E '^(FIGURE|MISS|bounded|[a-z_]+: )' $(4).log; \
	echo "$(1) $(4): exit $$result, log in $(HANDOFF_CHECKS)/$(1)/$(4).log"; exit $$result )
model_full = $(call model_session,$(1),$(2),full,model_full_$(2),CHECK_LIBS="$(call handoff_libs,$(1),$(2))" \
	MODEL_NETLIST=$(HANDOFF)/$(1)/$(1).v CHECK_SPEF=$(call handoff_spef,$(1),$(2)) \
	CHECK_SDC=$(HANDOFF_PROJECT)/constraints/$(1).$(MODEL_MODE).sdc)
# $(1) level, $(2) corner, $(3) model, $(4) log name
model_compare = $(call model_session,$(1),$(2),model,$(4),\
	MODEL_LIBERTY="$(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(handoff_signoff_$(2)).lib $(3)" \
	MODEL_REPORT=$(HANDOFF_CHECKS)/$(1)/$(4).tsv)
# the folder of the models under check, the hand-off's unless named
MODEL_VIEWS_tde_top ?= $(HANDOFF)/tde_top
MODEL_VIEWS_tde_glcm ?= $(HANDOFF)/tde_glcm
model_inputs = $(HANDOFF)/$(1)/$(1).v $(foreach corner,$(MODEL_CORNERS),$(MODEL_VIEWS_$(1))/$(1)_$(corner).lib \
	$(call handoff_spef,$(1),$(corner)))

define model_check
.PHONY: check-model-$(1)
check-model-$(1): $(call model_inputs,$(2))
	@status=0; \
	$$(foreach corner,$$(MODEL_CORNERS),$$(call model_full,$(2),$$(corner)) && \
	$$(call model_compare,$(2),$$(corner),$$(MODEL_VIEWS_$(2))/$(2)_$$(corner).lib,model_$$(corner)) || status=1;) \
	exit $$$$status
endef
$(eval $(call model_check,top,tde_top))
$(eval $(call model_check,glcm,tde_glcm))

# a copy of the top's slow model with the clock to desc_valid arc 100 ps slower
.PHONY: check-model-top-bad
check-model-top-bad: $(call model_inputs,tde_top)
	@mkdir -p $(HANDOFF_CHECKS)/tde_top
	tclsh $(HANDOFF_PROJECT)/tests/cases/model_arc_changed.tcl $(MODEL_VIEWS_tde_top)/tde_top_slow.lib \
		$(HANDOFF_CHECKS)/tde_top/tde_top_slow_changed.lib desc_valid 0.100
	@$(call model_full,tde_top,slow)
	@! $(call model_compare,tde_top,slow,$(HANDOFF_CHECKS)/tde_top/tde_top_slow_changed.lib,model_bad)
	grep -q "^MISS late: desc_valid on clk" $(HANDOFF_CHECKS)/tde_top/model_bad.log
	grep -q "^MISS early: desc_valid on clk" $(HANDOFF_CHECKS)/tde_top/model_bad.log
