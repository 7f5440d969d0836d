export DESIGN_NAME = tde_top
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR = $(FLOW_DIR)/tde_top

# the partition as a hard macro, from its own flow
GLCM_VIEWS ?= $(PROJECT_DIR)/build/flow/tde_glcm
export ADDITIONAL_LEFS += $(GLCM_VIEWS)/tde_glcm.lef
export ADDITIONAL_SLOW_LIBS += $(GLCM_VIEWS)/tde_glcm_slow.lib
export ADDITIONAL_FAST_LIBS += $(GLCM_VIEWS)/tde_glcm_fast.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export PARTITION_COUNT = 4
export CHANNEL_WIDTH = 40
export SIDE_MARGIN = 40
export EDGE_MARGIN = 20
export BAND_HEIGHT = 420
export REF_PIN_SPAN = 100
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export STAGING_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist
export LINEBUF_MASTER = RM_IHPSG13_2P_256x32_c2_bm_bist
export POST_PDN_TCL = $(LEVEL_DIR)/taps.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# scan: the clock controller's slot counter and gate enables stay out of the chains
export SCAN_EXCLUDE = u_clkctl.*

# targets of the floorplan check
export PIN_SIDES = pix_* left desc_* right ref_* bottom paddr* top psel top penable top pwrite top \
	pwdata* top prdata* top pready top pslverr top irq top pclk top presetn top clk top tclk top \
	rst_n bottom test_mode bottom scan_* bottom
export MACRO_ORIENT = u_glcm* R0 u_ref_stage.* MX u_linebuf_* MX
export MACRO_ROWS = u_glcm* u_ref_stage.* u_glcm* u_linebuf_*
