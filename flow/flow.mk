FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
YOSYS_EXE ?= $(shell command -v yosys)
PICTURE_EXE ?= $(shell command -v openroad)

# the placer and router are named in the tools' own make includes, beside the synthesis one
include $(filter-out %/tools.mk,$(wildcard $(PROJECT_DIR)/tools/*.mk))

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) RESULTS_DIR=$(FLOW_BUILD)/$(1) LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
	REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
	NUM_CORES=$(FLOW_THREADS) YOSYS_EXE=$(YOSYS_EXE) OPENROAD_EXE=$(OPENROAD_EXE) $(FLOW_ARGS_$(1))
save_stage = ODB=$(FLOW_BUILD)/$(1)/$(2).odb DEF=$(FLOW_BUILD)/$(1)/$(2).def VERILOG=$(FLOW_BUILD)/$(1)/$(2).v \
	$(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/scripts/save_stage.tcl \
	> $(FLOW_BUILD)/$(1)/logs/save_$(2).log

# the constraints that a stage's database is timed with
report_sdc = $(if $(filter 3_place 3_6%,$(1)),3_place.sdc,$(if $(filter 4_cts 5_1_grt 5_route 6_final,$(1)),$(1).sdc,2_floorplan.sdc))

# A stage runs again when the content of its inputs or of the stage before it changes: its key is
# a hash of both, rewritten only when it differs, and its done file is a copy of the key it ran on.
# $(1) level, $(2) stage, $(3) stage before, $(4) flow steps, $(5) database written, $(6) inputs,
# $(7) name of a placement report on that database; global placement also runs the checks that stop the flow
define stage
$(FLOW_BUILD)/$(1)/stamps/$(2).key: $(if $(3),$(FLOW_BUILD)/$(1)/stamps/$(3).done) $(6) FORCE
	@mkdir -p $$(@D)
	@cat $(FLOW_DIR)/common.mk $(FLOW_DIR)/set_rc.tcl $(FLOW_DIR)/$(1)/config.mk $(6) $(if $(3),$(FLOW_BUILD)/$(1)/stamps/$(3).done) \
		| sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/stamps/$(2).done: $(FLOW_BUILD)/$(1)/stamps/$(2).key
	$(if $(filter cts,$(2)),cp $(FLOW_BUILD)/$(1)/3_6_place_repair_timing.odb $(FLOW_BUILD)/$(1)/3_place.odb)
	$$(call orfs,$(1)) $(4)
	$(if $(filter-out 6_final,$(5)),$$(call save_stage,$(1),$(5)))
	$(if $(7),$$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_$(7) \
		REPORT_DB=$(5).odb REPORT_SDC=$(call report_sdc,$(5)) REPORT_NAME=$(7) > /dev/null)
	$(if $(filter global,$(2)),$$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow > /dev/null)
	cp $$< $$@

.PHONY: $(2)-$(1)
$(2)-$(1): $(FLOW_BUILD)/$(1)/stamps/$(2).done
endef

# $(1) level, $(2) inputs of its netlist
define level_stages
$(FLOW_BUILD)/$(1)/constraints.sdc: FORCE
	@mkdir -p $$(@D)
	@echo "source $$(SDC_$(1))" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(eval $(call stage,$(1),synth,,do-yosys do-1_synth,1_synth,$(2) $(FLOW_BUILD)/$(1)/constraints.sdc \
	$$(wildcard $(PROJECT_DIR)/constraints/$(1).*) $$(SDC_$(1))))
$(eval $(call stage,$(1),floorplan,synth,do-2_1_floorplan,2_1_floorplan,$(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/scripts/floorplan_repair.tcl \
	$(FLOW_DIR)/scripts/scan_swap.tcl $(FLOW_DIR)/scripts/post_floorplan.tcl $(FLOW_DIR)/scripts/tracks.tcl \
	$$(wildcard $(PROJECT_DIR)/tools/power_price.tcl)))
$(eval $(call stage,$(1),macros,floorplan,do-2_2_floorplan_macro,2_2_floorplan_macro,$(FLOW_DIR)/$(1)/macro_place.tcl))
$(eval $(call stage,$(1),rows,macros,do-2_3_floorplan_tapcell,2_3_floorplan_tapcell,$(FLOW_DIR)/$(1)/rows.tcl))
$(eval $(call stage,$(1),grid,rows,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,2_floorplan,$(wildcard $(FLOW_DIR)/$(1)/pdn.tcl $(FLOW_DIR)/$(1)/taps.tcl)))
$(eval $(call stage,$(1),stitch,grid,do-3_1_place_gp_skip_io,3_1_place_gp_skip_io,$(FLOW_DIR)/scripts/scan_stitch.tcl \
	$$(wildcard $(FLOW_DIR)/$(1)/scan_*.tcl)))
$(eval $(call stage,$(1),pins,stitch,do-3_2_place_iop,3_2_place_iop,$(FLOW_DIR)/$(1)/pins.tcl))
$(eval $(call stage,$(1),global,pins,do-3_3_place_gp,3_3_place_gp,$(FLOW_DIR)/scripts/report_place.tcl \
	$(FLOW_DIR)/scripts/check_flow.tcl $(FLOW_DIR)/scripts/port_buffers.tcl $(FLOW_DIR)/scripts/spare_gates.tcl $(FLOW_DIR)/scripts/fanout_trees.tcl,global_place))
$(eval $(call stage,$(1),resize,global,do-3_4_place_resized,3_4_place_resized,))
$(eval $(call stage,$(1),detail,resize,do-3_5_place_dp do-3_place do-3_place.sdc,3_place,$(FLOW_DIR)/scripts/report_place.tcl,detail_place))
$(eval $(call stage,$(1),repair,detail,do-3_6_place_repair_timing,3_6_place_repair_timing,$(FLOW_DIR)/scripts/report_place.tcl \
	$(FLOW_DIR)/scripts/hold_port_buffers.tcl,repair_place))

# The flow's tree step reads 3_place.odb, which the tree stage first replaces by the
# repaired placement. The final stage writes its own DEF and netlist, then the GDS.
$(eval $(call stage,$(1),cts,repair,do-4_1_cts do-4_cts,4_cts,$(FLOW_DIR)/route.mk $(FLOW_DIR)/scripts/post_cts.tcl $(FLOW_DIR)/scripts/recover.tcl \
	$(FLOW_DIR)/scripts/report_clock.tcl $$(wildcard $(FLOW_DIR)/$(1)/clock_*.tcl) \
	$(LAYOUT_TOOL_MK),cts))
$(eval $(call stage,$(1),groute,cts,do-5_1_grt,5_1_grt,$(FLOW_DIR)/route.mk $(FLOW_DIR)/scripts/route_layers.tcl \
	$$(wildcard $(FLOW_DIR)/$(1)/antenna*.tcl),global_route))
$(eval $(call stage,$(1),route,groute,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route,$(FLOW_DIR)/route.mk \
	$(FLOW_DIR)/scripts/fill_rows.tcl,route))
$(eval $(call stage,$(1),final,route,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,6_final,$(FLOW_DIR)/route.mk \
	$(FLOW_DIR)/finish.mk $(FLOW_DIR)/scripts/fill_layers.tcl $(FLOW_DIR)/fill.json $$(wildcard $(FLOW_DIR)/$(1)/lane_fill.tcl),final))

.PHONY: picture-$(1) routed-picture-$(1)
picture-$(1): $(FLOW_BUILD)/$(1)/stamps/repair.done
	cd $(FLOW_BUILD)/$(1) && QT_QPA_PLATFORM=offscreen DEF=3_6_place_repair_timing.def \
		LEFS="$$(LEFS_$(1))" IMAGE=$(1)_placed.png \
		$(PICTURE_EXE) -exit -no_init $(FLOW_DIR)/scripts/picture.tcl > logs/picture.log

routed-picture-$(1): $(FLOW_BUILD)/$(1)/stamps/final.done
	cd $(FLOW_BUILD)/$(1) && QT_QPA_PLATFORM=offscreen DEF=6_final.def \
		LEFS="$$(LEFS_$(1))" IMAGE=$(1)_routed.png \
		$(PICTURE_EXE) -exit -no_init $(FLOW_DIR)/scripts/picture.tcl > logs/routed_picture.log
endef

PLATFORM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
LEFS_tde_glcm = $(PLATFORM_LEFS) $(SRAM_LEF_DIR)/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
LEFS_tde_top = $(PLATFORM_LEFS) $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	$(SRAM_LEF_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(FLOW_BUILD)/tde_glcm/tde_glcm.lef

GLCM_NETLIST ?= $(PROJECT_DIR)/build/synth/tde_glcm/synth.v
SDC_tde_glcm ?= $(PROJECT_DIR)/constraints/tde_glcm.flow.sdc
SDC_tde_top ?= $(PROJECT_DIR)/constraints/tde_top.flow.sdc
TOP_NETLIST ?= $(PROJECT_DIR)/build/synth/tde_top/synth.v
FLOW_ARGS_tde_glcm = SYNTH_NETLIST_FILES=$(GLCM_NETLIST)
FLOW_ARGS_tde_top = SYNTH_NETLIST_FILES=$(TOP_NETLIST) GLCM_VIEWS=$(FLOW_BUILD)/tde_glcm

$(eval $(call level_stages,tde_glcm,$(GLCM_NETLIST)))

# Partition views for the top: the abstract, then one timing view a session, from the routed
# database and its extracted parasitics under the views constraints, which name no library in
# their driving cells. GLCM_VIEWS_FROM = 3_6_place_repair_timing gives early views from the
# placement, with ideal clocks, for placing the top alone.
GLCM_VIEWS_FROM ?= 6_final
GLCM_ABSTRACT = $(FLOW_BUILD)/tde_glcm/stamps/abstract.done
# each corner's view reads sign-off's extraction of the routed partition at that corner,
# from a run of its own, since the flow's extractor reads 3 to 6% more wire load and its
# views then stood 20 to 40 ps off the full partition at the slow corner
SIGNOFF ?= signoff
GLCM_VIEWS_PARASITICS ?= $(PROJECT_DIR)/build/signoff/tde_glcm_views
glcm_signoff_corner_slow = slow_1p08V_125C
glcm_signoff_corner_typ = typ_1p20V_25C
glcm_signoff_corner_fast = fast_1p32V_m40C
glcm_views_spef = $(GLCM_VIEWS_PARASITICS)/parasitics/$(glcm_signoff_corner_$(1)).spef
GLCM_VIEWS_STAGE = $(if $(filter 6_final,$(GLCM_VIEWS_FROM)),final,repair)
GLCM_VIEWS_DB = $(if $(filter 6_final,$(GLCM_VIEWS_FROM)),6_views,3_views)
$(GLCM_ABSTRACT): $(FLOW_BUILD)/tde_glcm/stamps/$(GLCM_VIEWS_STAGE).done $(PROJECT_DIR)/constraints/tde_glcm.views.sdc \
	$(FLOW_DIR)/scripts/views_parasitics.tcl $(FLOW_DIR)/scripts/views_fill.tcl $(wildcard $(PROJECT_DIR)/tools/views_timing.tcl)
	cp $(FLOW_BUILD)/tde_glcm/$(GLCM_VIEWS_FROM).odb $(FLOW_BUILD)/tde_glcm/$(GLCM_VIEWS_DB).odb
	VIEWS_DB=$(FLOW_BUILD)/tde_glcm/$(GLCM_VIEWS_DB).odb $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS) \
		$(FLOW_DIR)/scripts/views_fill.tcl > $(FLOW_BUILD)/tde_glcm/logs/views_fill.log
	$(if $(filter 6_final,$(GLCM_VIEWS_FROM)),cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/tde_glcm.toml \
		-D flow=$(FLOW_BUILD)/tde_glcm --only parasitics --out $(GLCM_VIEWS_PARASITICS))
	echo "source $(PROJECT_DIR)/constraints/tde_glcm.views.sdc" > $(FLOW_BUILD)/tde_glcm/$(GLCM_VIEWS_DB).sdc
	$(foreach corner,slow typ fast,\
		$(if $(filter 6_final,$(GLCM_VIEWS_FROM)),cp $(call glcm_views_spef,$(corner)) $(FLOW_BUILD)/tde_glcm/6_views.spef &&) \
		$(call orfs,tde_glcm) ABSTRACT_SOURCE=$(GLCM_VIEWS_DB) CORNERS=$(corner) \
		LAYER_PARASITICS_FILE=$(FLOW_DIR)/scripts/views_parasitics.tcl do-generate_abstract \
		> $(FLOW_BUILD)/tde_glcm/logs/abstract_$(corner).log && ) true
	cp $< $@

$(eval $(call level_stages,tde_top,$(TOP_NETLIST) $(GLCM_ABSTRACT)))

# ECO of the routed top on sign-off's parasitics. These come from sign-off's extraction of
# 6_final in a folder of its own, and are copied out of it, because every run empties its
# folder. The ECO writes 6_1_fill in eco/, where the final stage's report and GDS merge then
# write its database, DEF, netlist, SPEF and GDS as 6_final.
include $(FLOW_DIR)/eco.mk
SIGNOFF ?= signoff
ECO_DIR = $(FLOW_BUILD)/tde_top/eco
SIGNOFF_ROUTE_OUT ?= $(PROJECT_DIR)/build/signoff/tde_top_route
SIGNOFF_PARASITICS ?= $(SIGNOFF_ROUTE_OUT)/parasitics
ECO_PARASITICS_DIR ?= $(FLOW_BUILD)/tde_top/signoff_parasitics
eco_spef = $(ECO_PARASITICS_DIR)/$(lastword $(subst :, ,$(1))).spef
orfs_eco = $(call orfs,tde_top) RESULTS_DIR=$(ECO_DIR) LOG_DIR=$(ECO_DIR)/logs REPORTS_DIR=$(ECO_DIR)/reports \
	OBJECTS_DIR=$(ECO_DIR)/objects

$(FLOW_BUILD)/tde_top/stamps/route_parasitics.done: $(FLOW_BUILD)/tde_top/stamps/final.done
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/tde_top.toml -D layout=6_final --only parasitics --out $(SIGNOFF_ROUTE_OUT)
	cp $< $@

$(ECO_PARASITICS_DIR)/%.spef: $(FLOW_BUILD)/tde_top/stamps/route_parasitics.done
	mkdir -p $(@D)
	cp $(SIGNOFF_PARASITICS)/$*.spef $@

ECO_INPUTS = $(FLOW_DIR)/eco.mk $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/report_place.tcl \
	$(foreach corner,$(ECO_CORNERS),$(call eco_spef,$(corner)))
$(FLOW_BUILD)/tde_top/stamps/eco.key: $(FLOW_BUILD)/tde_top/stamps/final.done $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@cat $(FLOW_DIR)/common.mk $(FLOW_DIR)/tde_top/config.mk $(ECO_INPUTS) $(FLOW_BUILD)/tde_top/stamps/final.done \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/tde_top/stamps/eco.done: $(FLOW_BUILD)/tde_top/stamps/eco.key
	mkdir -p $(ECO_DIR)/logs
	cp $(FLOW_BUILD)/tde_top/6_final.sdc $(ECO_DIR)/6_1_fill.sdc
	cp $(FLOW_BUILD)/tde_top/6_final.sdc $(ECO_DIR)/6_final.sdc
	$(call orfs_eco) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=eco ECO_SOURCE=../6_final \
		ECO_PARASITICS="$(foreach corner,$(ECO_CORNERS),$(firstword $(subst :, ,$(corner))) $(call eco_spef,$(corner)))" \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_BUFFER_CELL=$(ECO_BUFFER_CELL) ECO_BUFFER_ROUNDS=$(ECO_BUFFER_ROUNDS) ECO_ROOM=$(ECO_ROOM) \
		ECO_FILL_CELLS="$(ECO_FILL_CELLS)" > /dev/null
	$(call orfs_eco) do-6_report do-gds > $(ECO_DIR)/logs/finish.log
	$(call orfs_eco) run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_eco \
		REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc REPORT_NAME=eco > /dev/null
	cp $< $@

.PHONY: eco-top eco-picture-top
eco-top: $(FLOW_BUILD)/tde_top/stamps/eco.done

eco-picture-top: $(FLOW_BUILD)/tde_top/stamps/eco.done
	cd $(ECO_DIR) && QT_QPA_PLATFORM=offscreen DEF=6_final.def LEFS="$(LEFS_tde_top)" IMAGE=tde_top_eco.png \
		$(PICTURE_EXE) -exit -no_init $(FLOW_DIR)/scripts/picture.tcl > logs/picture.log

# Floorplan and scan check on a placed level, by default after global placement as in CI.
# The partition's chain lengths go to the top's check, which balances over all chains.
CHECK_STAGE ?= 3_3_place_gp
check = $(call orfs,$(1)) run OPENROAD_EXE=$(PICTURE_EXE) RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	RUN_LOG_NAME_STEM=check_floorplan$(3) CHECK_DEF=$(FLOW_BUILD)/$(1)/$(CHECK_STAGE).def $(2)

.PHONY: check-floorplan-glcm check-floorplan-top check-floorplan-bad
CHECK_STAMP = $(if $(filter 3_3_place_gp,$(CHECK_STAGE)),global,repair)
check-floorplan-glcm: $(FLOW_BUILD)/tde_glcm/stamps/$(CHECK_STAMP).done
	$(call check,tde_glcm)
	grep "^chain lengths:" $(FLOW_BUILD)/tde_glcm/logs/check_floorplan.log | cut -d: -f2 > $(FLOW_BUILD)/tde_glcm/reports/chain_lengths.txt

check-floorplan-top: $(FLOW_BUILD)/tde_top/stamps/$(CHECK_STAMP).done check-floorplan-glcm
	$(call check,tde_top,OTHER_CHAIN_LENGTHS="$(foreach index,0 1 2 3,$$(cat $(FLOW_BUILD)/tde_glcm/reports/chain_lengths.txt))")

# the same check on the partition with a bank turned and a port moved north, which must fail on both
check-floorplan-bad: $(FLOW_BUILD)/tde_glcm/stamps/global.done
	! $(call check,tde_glcm,CHECK_EDIT=$(PROJECT_DIR)/tests/cases/floorplan_turned_bank.tcl,_bad)
	grep -q "^MISS orientation: .* is R90" $(FLOW_BUILD)/tde_glcm/logs/check_floorplan_bad.log
	grep -q "^MISS pins: scan_out\[3\] on the top edge" $(FLOW_BUILD)/tde_glcm/logs/check_floorplan_bad.log

# the buffer removal step on the partition's tree database, with an empty list and an
# unmatched name, which must both stop it
.PHONY: buffer-removal-bad
buffer-removal-bad: $(FLOW_BUILD)/tde_glcm/stamps/cts.done
	$(call orfs,tde_glcm) run RUN_SCRIPT=$(PROJECT_DIR)/tests/flow/buffer_removal_bad.tcl \
		RUN_LOG_NAME_STEM=buffer_removal_bad FLOW_DIR=$(FLOW_DIR) > /dev/null
	grep -q "^stopped on the empty list: buffer removal: no buffer named" $(FLOW_BUILD)/tde_glcm/logs/buffer_removal_bad.log
	grep -q "^stopped on the unmatched list: buffer removal: no_such_buffer is no buffer" $(FLOW_BUILD)/tde_glcm/logs/buffer_removal_bad.log
	grep "^buffers before" $(FLOW_BUILD)/tde_glcm/logs/buffer_removal_bad.log

.PHONY: place-glcm abstract-glcm place-top picture-glcm picture-top FORCE
place-glcm: repair-tde_glcm
abstract-glcm: $(GLCM_ABSTRACT)
place-top: repair-tde_top
picture-glcm: picture-tde_glcm
picture-top: picture-tde_top

.PHONY: cts-glcm route-glcm gds-glcm cts-top route-top gds-top
cts-glcm: cts-tde_glcm
route-glcm: route-tde_glcm
gds-glcm: final-tde_glcm routed-picture-tde_glcm
cts-top: cts-tde_top
route-top: route-tde_top
gds-top: final-tde_top routed-picture-tde_top
FORCE:
