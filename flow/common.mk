export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/$(DESIGN_NAME)/synth.v
# the constraints source their neighbours, so the flow reads them in place through a one-line file
export SDC_FILE = $(WORK_HOME)/constraints.sdc

# corners
export CORNERS = slow fast

# Parasitics: the estimates take layer values fitted to sign-off's extraction of routed
# layouts, and the vias' resistance of the technology LEF, which the platform's settings
# put a tenth as high. Sign-off scales one extraction's capacitance for each corner.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl
export EXTRACTION_CORNER_SCALES = slow 1.12 fast 0.88
export ADDITIONAL_LEFS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# floorplan
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
# supply straps repeat every GRID_PITCH at both levels, so that the top's lie over the partitions'
export GRID_PITCH = 40
# The top's TopMetal2 straps are 6.2 um wide, so that each 13.8 um lane between them over a
# partition holds the partition's own TopMetal2 fill, 3 um clear of the straps. They must not
# be 6 um, the width of the partition's TopMetal1 straps: the two levels' via stacks then get
# the same names with other enclosures, and the GDS merge joins each pair into one cell
# (5,220 TopMetal1 width errors at the top).
export TOP_STRAP_WIDTH = 6.2

# scan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/post_floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CELL = sg13g2_sdfrbpq_1
export SCAN_CELL_WITH_QN = sg13g2_sdfrbp_1
export SCAN_CHAINS = 8
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_SYNC_WRAPPERS = *_sync *_rst_sync_*

# spare cells for a fix in metal only (the plan gives their mix): flops on every chain, placed
# before stitching, and gate clusters with a tie-low cell each, placed after global placement
export SPARE_FLOPS_PER_CHAIN = 1
export SPARE_CLUSTERS = 8
export SPARE_TIE = sg13g2_tielo L_LO
export SPARE_GATES = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_a21o_1 sg13g2_mux2_1

# place
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3 Metal5
export PLACE_DENSITY = 0.60
# planned trees after global placement for nets on TREE_MIN_LOADS register reset or scan
# enable pins or more, and shared tie cells, at the cell library's fanout limit of 8 (its
# default_max_fanout); the flow's own tie repair gave every tied memory pin a cell of its own
export TREE_FANOUT = 8
export TREE_MIN_LOADS = 64
export TREE_PINS = RESET_B SCE
export TREE_LEAF_CELL = sg13g2_buf_2
export TREE_BRANCH_CELL = sg13g2_buf_4
export SKIP_REPAIR_TIE_FANOUT = 1
export GPL_TIMING_DRIVEN = 1
# timing weights the nets only: the placer's own buffering and sizing is not kept, since the
# repairs after it see the real loads (it had added 8 to 12% of cell area)
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/port_buffers.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/scripts/hold_port_buffers.tcl
export PORT_BUFFER_CELL = sg13g2_buf_1
export PORT_BUFFER_CELLS = sg13g2_buf_*
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.12
export SKIP_REPORT_METRICS = 1

# clock tree, routing and finish, kept apart so that their changes leave the placement as it is
include $(FLOW_DIR)/route.mk
