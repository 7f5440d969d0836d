GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_THREADS ?= 4
EQCHECK_THREADS ?= 4

KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,\
	$(KIT_LIB)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# sources as the design descriptions list them, the package first
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
rtl_files = $(if $(wildcard designs/$(1).json),$(call design_files,designs/$(1).json),rtl/tde_pkg.sv $(filter-out rtl/tde_pkg.sv,$(wildcard rtl/*.sv)))

GLCM_FILES = $(call rtl_files,tde_glcm)
TOP_FILES = $(call rtl_files,tde_top)
# absolute, as the layout flow names the netlists
GLCM_SYNTH := $(abspath build/synth/tde_glcm)
TOP_SYNTH := $(abspath build/synth/tde_top)

.PHONY: synth-glcm synth-top synth-glcm-units synth-top-units equiv-glcm

synth-glcm: $(GLCM_SYNTH)/synth.v
synth-top: $(TOP_SYNTH)/synth.v

# The partition is built alone; the top keeps it as a black box, whose views
# come later from the partition's own layout.
$(GLCM_SYNTH)/synth.v: tools/synth.tcl $(GLCM_FILES) $(wildcard constraints/tde_glcm.*)
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	SYNTH_TOP=tde_glcm SYNTH_OUT=$(@D) SYNTH_SDC=constraints/tde_glcm.flow.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
		$(GATESYN) tools/synth.tcl $(GLCM_FILES) > $(@D)/synth.log 2>&1
	cat $(@D)/counts.txt

$(TOP_SYNTH)/synth.v: tools/synth.tcl $(TOP_FILES) $(wildcard constraints/tde_top.*)
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	SYNTH_TOP=tde_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/tde_top.flow.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
		SYNTH_BLACKBOX=tde_glcm $(GATESYN) tools/synth.tcl $(TOP_FILES) > $(@D)/synth.log 2>&1
	cat $(@D)/counts.txt

# the same builds with every module kept, for cell counts by unit
synth-glcm-units:
	mkdir -p $(GLCM_SYNTH)/units
	SYNTH_TOP=tde_glcm SYNTH_OUT=$(GLCM_SYNTH)/units SYNTH_SDC=constraints/tde_glcm.flow.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
		SYNTH_UNITS=1 $(GATESYN) tools/synth.tcl $(GLCM_FILES) > $(GLCM_SYNTH)/units/synth.log 2>&1
	cat $(GLCM_SYNTH)/units/units.txt

synth-top-units:
	mkdir -p $(TOP_SYNTH)/units
	SYNTH_TOP=tde_top SYNTH_OUT=$(TOP_SYNTH)/units SYNTH_SDC=constraints/tde_top.flow.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
		SYNTH_UNITS=1 SYNTH_BLACKBOX=tde_glcm $(GATESYN) tools/synth.tcl $(TOP_FILES) > $(TOP_SYNTH)/units/synth.log 2>&1
	cat $(TOP_SYNTH)/units/units.txt

# Equivalence of a partition netlist (the synthesized one unless GLCM_NETLIST names
# another) with its RTL. The checker refuses paths through links and inputs in its
# own folder, so it runs in the real folder with its inputs one level below.
GLCM_NETLIST ?= $(GLCM_SYNTH)/synth.v
GLCM_EQCHECK = $(realpath build)/synth/tde_glcm/eqcheck

equiv-glcm: $(GLCM_NETLIST)
	rm -rf $(GLCM_EQCHECK)
	mkdir -p $(GLCM_EQCHECK)/in
	$(GATESYN) ref --top tde_glcm $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
		--findings $(GLCM_EQCHECK)/in/ref.found -o $(GLCM_EQCHECK)/in/ref.v $(GLCM_FILES) > $(GLCM_EQCHECK)/ref.log 2>&1
	tclsh tools/eqcheck/drop_ports.tcl $(GLCM_NETLIST) $(GLCM_EQCHECK)/in/net.v tde_glcm scan_out
	cp -r $(GLCM_SYNTH)/stages $(GLCM_EQCHECK)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBERTY),'$(lib)',)|; s|,]|]|" \
		-e "s|@HINTS@|'in/stages'|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
		tools/eqcheck/tde_glcm.job.in > $(GLCM_EQCHECK)/job.yaml
	cd $(GLCM_EQCHECK) && $(EQCHECK) --config job.yaml

# the tools that the steps here call, as installed on the machine
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(EQCHECK) laypnr poppy; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# The top of the patched copy of the sources that the ECO of release 1.2 makes
# (eco/source.mk), synthesized as the top is: the equivalence of the ECO's layout is
# proved against it.
ECO_SOURCE_DIR ?= build/eco/src
TOP_ECO_SYNTH := $(abspath build/synth/tde_top_eco)
TOP_ECO_FILES = $(addprefix $(ECO_SOURCE_DIR)/,$(TOP_FILES))

.PHONY: synth-top-eco
synth-top-eco: $(TOP_ECO_SYNTH)/synth.v

$(TOP_ECO_SYNTH)/synth.v: tools/synth.tcl $(wildcard eco/*.patch) $(TOP_FILES) $(wildcard constraints/tde_top.*)
	$(MAKE) eco-source
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	SYNTH_TOP=tde_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/tde_top.flow.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
		SYNTH_BLACKBOX=tde_glcm $(GATESYN) tools/synth.tcl $(TOP_ECO_FILES) > $(@D)/synth.log 2>&1
	cat $(@D)/counts.txt
