export DESIGN_NAME = tde_glcm
SRAM_MACROS = RM_IHPSG13_2P_512x16_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR = $(FLOW_DIR)/tde_glcm

# floorplan
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export PARTITION_UTILIZATION = 52
export PARTITION_ASPECT = 1.5
# global placement adds port buffers, the reset and scan enable trees and shared tie cells,
# about 1.7% of the cell area
export PLACE_GROWTH = 1.017
export CORE_MARGIN = 5
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export BANK_MASTER = RM_IHPSG13_2P_512x16_c2_bm_bist
export BAND_SHARE = 0.4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# targets of the floorplan check
export PIN_SIDES = * bottom
export MACRO_ORIENT = *u_bank_test* R0 *u_bank_ref* MX
export MACRO_ROWS = *u_bank_test* *u_bank_ref*

# clock tree: a buffer at the root keeps the clock pin's load small, where the top's offset
# buffer drives it within the 0.5 ns clock slew (an inverter pair at the root loaded it
# with 0.16 pF)
export CTS_ARGS += -root_buf sg13g2_buf_16
# Below the root the tree takes cells up to sg13g2_buf_8, and may skew by 0.17 ns, the limit
# that the tree step itself names as leaving room for legalizing and routing (CTS-0911). At
# 0.1 ns, with every size, it put sg13g2_buf_16 at the root of each gated branch (25 below
# the root), and sign-off read 2.634 mW in the tree's cells against 2.546 mW so. The tree is
# balanced without regard to the data paths, which took its cells to 2.452 mW (the run
# record R16 has each step); setup and hold are then repaired after it as before.
export CLOCK_MAX_SKEW = 0.17
export CTS_ARGS += -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8"
export CLOCK_TREE_TIMING = 0
# Placement and repairs weigh power at 2% of area for each 1% (the layout tool's setting is in
# tools/), and price the registers' clock pins by their clocks: with the tree above, sign-off
# read 12.095 mW for the partition, at +0.454 ns of setup and +0.063 ns of hold slack.
export POWER_WEIGHT = 2

# route
export ANTENNA_TCL = $(LEVEL_DIR)/antenna.tcl
export ANTENNA_CELL = sg13g2_antennanp

# finish: TopMetal2 over the partition carries the top's straps, and its own fill only in the
# lanes between them
export FILL_SKIP_LAYERS = TopMetal2
export LANE_FILL_TCL = $(LEVEL_DIR)/lane_fill.tcl
