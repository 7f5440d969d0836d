SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include tests/tests.mk

SIGNOFF ?= signoff

.PHONY: all ci ci-function ci-flow ci-eqcheck ci-early ci-floorplan bench model cases

all: place-glcm place-top

# the test command of the repository, run by CI on every landing
ci: ci-function ci-flow ci-eqcheck ci-early ci-floorplan

ci-function:
	$(SIGNOFF) run signoff/tde_top.toml --only lock,design,bench,mutants
	$(SIGNOFF) run signoff/tde_glcm.toml --only lock,design

ci-flow: global-tde_glcm

ci-eqcheck: global-tde_glcm
	$(MAKE) equiv-glcm GLCM_NETLIST=$(FLOW_BUILD)/tde_glcm/3_3_place_gp.v

ci-early: global-tde_glcm synth-top
	$(SIGNOFF) run signoff/tde_glcm.toml --early $(FLOW_BUILD)/tde_glcm/3_3_place_gp.def
	$(SIGNOFF) run signoff/tde_top.toml --early build/synth/tde_top/synth.v

ci-floorplan: global-tde_glcm
	$(MAKE) check-floorplan-glcm

bench:
	$(SIGNOFF) run signoff/tde_top.toml --only lock,design,bench

model:
	python3 model/update_path.py

cases:
	python3 model/make_cases.py
