# clock tree
# The tree step's own repair runs before the port budgets follow the tree, so it is
# skipped and post_cts.tcl repairs after reading the constraints again. SDC_FILE is
# cleared by then, so the constraints also go under a name of their own.
export CONSTRAINTS_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export CLOCK_FANOUT = 8
export CLOCK_MAX_SKEW = 0.1
# The tree step's own options, its skew limit (CLOCK_MAX_SKEW) and whether it balances the
# tree without regard to the data paths (CLOCK_TREE_TIMING = 0), are given to it by the
# layout tool's make include in tools/ as CLOCK_TREE_TOOL_ARGS.
export CLOCK_TREE_TIMING = 1
export CTS_ARGS = -sink_clustering_size $(CLOCK_FANOUT) -apply_ndr none $(CLOCK_TREE_TOOL_ARGS)
# The flow's repair margins are also read by the placement's steps, so these are handed
# to them inside the hooks of the later stages alone.
export REPAIR_SETUP_MARGIN = 0.2
export REPAIR_SLEW_MARGIN = 20
export REPAIR_CAP_MARGIN = 20
# Recovery of area and power after the tree, followed by design-rule, setup and hold
# repair. After global route the stage's own repairs stay the last change: a recovery there
# gained 52 to 56 buffers, and the cells that its repairs moved lost 0.3 to 0.5 ns when
# their nets were routed again.
export RECOVER_SETUP_MARGIN = 0.3
export RECOVER_CHAIN_SLACK = 1.0 2.0 3.0
export RECOVER_POWER_PERCENT = 100
export RECOVER_BUFFER_CELLS = sg13g2_buf_*

# route
export PRE_GLOBAL_ROUTE_TCL ?= $(FLOW_DIR)/scripts/route_layers.tcl
export ROUTE_ADJUST_METAL2 = 0.65
export ROUTE_ADJUST_METAL3 = 0.5
export ROUTE_ADJUST_UPPER = 0.15
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Decap cells and fill cells go in ahead of detailed routing, for the kit's density rules.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/fill_rows.tcl
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1

# finish
export ADDITIONAL_GDS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
include $(FLOW_DIR)/finish.mk
