# The function change of release 1.2, as an ECO on the final top of release 1.1 (eco/6_final).
# It writes 6_1_fill in eco_function/, where the final stage's report and GDS merge then
# write its database, DEF, netlist, SPEF and GDS as 6_final.
ECO_FUNCTION_DIR = $(FLOW_BUILD)/tde_top/eco_function
ECO_FUNCTION_EDITS = $(FLOW_DIR)/tde_top/eco_function.tcl
# TopMetal1 capacity held back from the new wires in the global route
ECO_TOP_METAL_ADJUST = 0.95
ECO_KEPT_FILL_LAYERS = TopMetal1 TopMetal2
orfs_eco_function = $(call orfs,tde_top) RESULTS_DIR=$(ECO_FUNCTION_DIR) LOG_DIR=$(ECO_FUNCTION_DIR)/logs \
	REPORTS_DIR=$(ECO_FUNCTION_DIR)/reports OBJECTS_DIR=$(ECO_FUNCTION_DIR)/objects

ECO_FUNCTION_INPUTS = $(FLOW_DIR)/eco_function.mk $(FLOW_DIR)/scripts/eco_function.tcl $(ECO_FUNCTION_EDITS) \
	$(FLOW_DIR)/scripts/report_place.tcl
# the change only on a base that the base check (eco/base.mk) shows equal to release 1.1's
$(FLOW_BUILD)/tde_top/stamps/eco_function.key: eco-base-check $(FLOW_BUILD)/tde_top/stamps/eco.done $(ECO_FUNCTION_INPUTS) FORCE
	@mkdir -p $(@D)
	@cat $(FLOW_DIR)/common.mk $(FLOW_DIR)/tde_top/config.mk $(ECO_FUNCTION_INPUTS) $(FLOW_BUILD)/tde_top/stamps/eco.done \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/tde_top/stamps/eco_function.done: $(FLOW_BUILD)/tde_top/stamps/eco_function.key
	rm -rf $(ECO_FUNCTION_DIR)
	mkdir -p $(ECO_FUNCTION_DIR)/logs
	cp $(ECO_DIR)/6_final.sdc $(ECO_FUNCTION_DIR)/6_1_fill.sdc
	cp $(ECO_DIR)/6_final.sdc $(ECO_FUNCTION_DIR)/6_final.sdc
	$(call orfs_eco_function) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_function.tcl RUN_LOG_NAME_STEM=eco_function \
		ECO_SOURCE=../eco/6_final ECO_EDITS=$(ECO_FUNCTION_EDITS) \
		ECO_TOP_METAL_ADJUST=$(ECO_TOP_METAL_ADJUST) ECO_KEPT_FILL_LAYERS="$(ECO_KEPT_FILL_LAYERS)" \
		ECO_FILL_CELLS="$(ECO_FILL_CELLS)" > /dev/null
	$(call orfs_eco_function) do-6_report do-gds > $(ECO_FUNCTION_DIR)/logs/finish.log
	$(call orfs_eco_function) run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_eco_function \
		REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc REPORT_NAME=eco_function > /dev/null
	cp $< $@

.PHONY: eco-function-top eco-function-picture-top
eco-function-top: $(FLOW_BUILD)/tde_top/stamps/eco_function.done

eco-function-picture-top: $(FLOW_BUILD)/tde_top/stamps/eco_function.done
	cd $(ECO_FUNCTION_DIR) && QT_QPA_PLATFORM=offscreen DEF=6_final.def LEFS="$(LEFS_tde_top)" IMAGE=tde_top_eco_function.png \
		$(PICTURE_EXE) -exit -no_init $(FLOW_DIR)/scripts/picture.tcl > logs/picture.log

# the band with the wires of the change alone
.PHONY: eco-function-wires-picture-top
eco-function-wires-picture-top: $(FLOW_BUILD)/tde_top/stamps/eco_function.done
	cd $(ECO_FUNCTION_DIR) && QT_QPA_PLATFORM=offscreen DEF=6_final.def LEFS="$(LEFS_tde_top)" \
		ECO_CHANGES=reports/eco_changes.rpt AREA="0 0 3880 470" IMAGE=tde_top_eco_function_wires.png \
		$(PICTURE_EXE) -exit -no_init $(FLOW_DIR)/scripts/eco_picture.tcl > logs/wires_picture.log
