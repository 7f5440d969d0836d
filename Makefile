SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include tests/tests.mk
include scripts/correlate.mk

SIGNOFF ?= signoff

.PHONY: all handoff signoff ci ci-function ci-flow ci-equivalence ci-early ci-floorplan bench model cases

all: handoff

# hand-off views of both levels
HANDOFF := build/handoff
handoff: gds-glcm abstract-glcm gds-top eco-top
	mkdir -p $(HANDOFF)/tde_glcm $(HANDOFF)/tde_top
	cp $(FLOW_BUILD)/tde_glcm/6_final.gds $(FLOW_BUILD)/tde_glcm/6_final.v $(FLOW_BUILD)/tde_glcm/6_final.spef \
		$(FLOW_BUILD)/tde_glcm/tde_glcm.lef $(FLOW_BUILD)/tde_glcm/tde_glcm_*.lib $(HANDOFF)/tde_glcm/
	cp constraints/tde_glcm.*.sdc $(HANDOFF)/tde_glcm/
	cp $(FLOW_BUILD)/tde_top/eco/6_final.gds $(FLOW_BUILD)/tde_top/eco/6_final.v $(FLOW_BUILD)/tde_top/eco/6_final.spef \
		$(HANDOFF)/tde_top/
	cp constraints/tde_top.*.sdc $(HANDOFF)/tde_top/

# every level from its sources to GDS, the sign-off command on each, then the own checks on the final layouts
FINAL_NETLISTS = SIM_GLCM_NETLIST=$(FLOW_BUILD)/tde_glcm/6_final.v SIM_TOP_NETLIST=$(FLOW_BUILD)/tde_top/eco/6_final.v
signoff: handoff
	$(SIGNOFF) run signoff/tde_glcm.toml
	$(SIGNOFF) run signoff/tde_top.toml
	$(MAKE) checks check-floorplan-glcm check-floorplan-top bist-fault
	$(MAKE) scan-shift reset-xcheck reset-xcheck-netlist $(FINAL_NETLISTS)

# the test command of the repository, run by CI on every landing
ci: ci-function ci-flow ci-equivalence ci-early ci-floorplan

ci-function:
	$(SIGNOFF) run signoff/tde_top.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/tde_glcm.toml --only lock,design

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
