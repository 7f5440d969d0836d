# The flow's final timing of a level against sign-off's, on the same routed database, at the
# slow and fast corners: each session times the worst endpoints on one set of parasitics, and
# correlate.py holds the worst slacks of the two within CORRELATION_TOLERANCE. The top is
# compared before its ECO, on sign-off's extraction of that layout (the ECO stage's input).
CORR_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CORR_BUILD ?= $(CORR_PROJECT)/build/checks/correlation
CORR_FLOW ?= $(CORR_PROJECT)/build/flow
CORR_SIGNOFF ?= $(CORR_PROJECT)/build/signoff
CORR_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
CORR_SRAM ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CORR_MODE ?= func
CORR_COUNT ?= 50
CORRELATION_TOLERANCE ?= 0.050

corr_stdcell_slow = slow_1p08V_125C
corr_stdcell_fast = fast_1p32V_m40C
corr_sram_slow = slow_1p08V_125C
corr_sram_fast = fast_1p32V_m55C
corr_srams_tde_glcm = RM_IHPSG13_2P_512x16_c2_bm_bist
corr_srams_tde_top = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# $(1) level, $(2) corner
corr_libs = $(CORR_PLATFORM)/lib/sg13g2_stdcell_$(corr_stdcell_$(2)).lib \
	$(foreach macro,$(corr_srams_$(1)),$(CORR_SRAM)/$(macro)_$(corr_sram_$(2)).lib) \
	$(if $(filter tde_top,$(1)),$(CORR_FLOW)/tde_glcm/tde_glcm_$(2).lib)
corr_signoff_run_tde_glcm = tde_glcm
corr_signoff_run_tde_top = tde_top_route
CORR_FLOW_SPEF ?= $(CORR_FLOW)/$(1)/objects/final_$(2).spef
corr_signoff_spef = $(CORR_SIGNOFF)/$(corr_signoff_run_$(1))/parasitics/$(corr_stdcell_$(2)).spef

# $(1) level, $(2) corner, $(3) source (flow or signoff), $(4) parasitics
corr_session = CORR_DB=$(CORR_FLOW)/$(1)/6_final.odb CORR_CORNER=$(2) CORR_LIBS="$(call corr_libs,$(1),$(2))" \
	CORR_SDC=$(CORR_PROJECT)/constraints/$(1).$(CORR_MODE).sdc CORR_SPEF=$(4) CORR_COUNT=$(CORR_COUNT) \
	CORR_ENDS=$(CORR_BUILD)/$(1)_$(2)_signoff.tsv CORR_OUT=$(CORR_BUILD)/$(1)_$(2)_$(3).tsv \
	$(OPENROAD_EXE) -exit -no_init -threads 2 $(CORR_PROJECT)/scripts/correlate.tcl > $(CORR_BUILD)/$(1)_$(2)_$(3).log 2>&1

.PHONY: correlate correlate-tde_glcm correlate-tde_top
correlate: correlate-tde_glcm correlate-tde_top

correlate-tde_glcm correlate-tde_top: correlate-%:
	@mkdir -p $(CORR_BUILD)
	@rm -f $(CORR_BUILD)/$*_*
	@status=0; \
	$(foreach corner,slow fast,( $(call corr_session,$*,$(corner),signoff,$(call corr_signoff_spef,$*,$(corner))) && \
		$(call corr_session,$*,$(corner),flow,$(call CORR_FLOW_SPEF,$*,$(corner))) ) & ) \
	for corner in slow fast; do wait -n || status=1; done; \
	$(foreach corner,slow fast,python3 $(CORR_PROJECT)/scripts/correlate.py $(CORR_BUILD)/$*_$(corner)_flow.tsv \
		$(CORR_BUILD)/$*_$(corner)_signoff.tsv --label "$* $(CORR_MODE) $(corner)" --count $(CORR_COUNT) \
		--tolerance $(CORRELATION_TOLERANCE) --table $(CORR_BUILD)/$*_$(corner).tsv || status=1;) \
	exit $$status
