export DESIGN_NAME = tde_top
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR = $(FLOW_DIR)/tde_top

# the partition as a hard macro, from its own flow
GLCM_VIEWS ?= $(PROJECT_DIR)/build/flow/tde_glcm
export ADDITIONAL_LEFS += $(GLCM_VIEWS)/tde_glcm.lef
export ADDITIONAL_SLOW_LIBS += $(GLCM_VIEWS)/tde_glcm_slow.lib
export ADDITIONAL_FAST_LIBS += $(GLCM_VIEWS)/tde_glcm_fast.lib
export ADDITIONAL_TYP_LIBS += $(GLCM_VIEWS)/tde_glcm_typ.lib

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

# The APB outputs' buffers stand by the register block in the band, 1.6 mm from their pins
# on the north edge, and sign-off read 1.014 ns at prdata[21] behind a held sg13g2_buf_4.
export LONG_PORT_WIRE = 1000
export LONG_PORT_BUFFER_CELL = sg13g2_buf_16
# Their wires route at twice the least width and spacing (flow/scripts/route_layers.tcl): on
# Metal4 up the channel without rows, sign-off read 0.98 to 1.07 ns at these pins.
export WIDE_PORTS = prdata[*] pready pslverr irq

# The partitions' resets and the APB inputs cross the band, so the repairs after the tree
# and the global route keep more in hand here, where sign-off's extraction reads these long
# wires slower than the flow's.
export REPAIR_SETUP_MARGIN = 0.3

# scan: the clock controller's slot counter and gate enables stay out of the chains, and the
# constraints are read again after stitching
export SCAN_EXCLUDE = u_clkctl.*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_constraints.tcl

# targets of the floorplan check
export PIN_SIDES = pix_* left desc_* right ref_* bottom paddr* top psel top penable top pwrite top \
	pwdata* top prdata* top pready top pslverr top irq top pclk top presetn top clk top tclk top \
	rst_n bottom test_mode bottom scan_* bottom
export MACRO_ORIENT = u_glcm* R0 u_ref_stage.* MX u_linebuf_* MX
export MACRO_ROWS = u_glcm* u_ref_stage.* u_glcm* u_linebuf_*

# clock tree: each shift group is the branch behind one of the hub's gates, and a
# partition's sinks count with their arrivals from its own final report
export PARTITION_MASTER = tde_glcm
export CLOCK_GROUP_GATES = u_clkctl.u_gate_top.* u_clkctl.g_glcm*
export BLOCK_CLOCK_REPORTS = $(GLCM_VIEWS)/reports/final.clock.rpt
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_trunk.tcl
export CLOCK_HUB_GATES = u_clkctl.*u_cell
export CLOCK_TRUNK_STEP = 400
export CLOCK_TRUNK_CELL = sg13g2_buf_8
export CLOCK_OFFSET_TCL = $(LEVEL_DIR)/clock_offset.tcl
export PARTITION_CLOCK_OFFSET_CELL = sg13g2_buf_2
export CLOCK_LEAF_REACH = 500
export CLOCK_LEAF_CELL = sg13g2_buf_4
# The tree may skew by 0.25 ns, the limit that the tree step names as leaving room for
# legalizing and routing (CTS-0911: about 243 ps). Balanced to 0.1 ns across the 3.9 mm band,
# it put 22 sg13g2_buf_16 and 35 sg13g2_buf_8 into the tree, and sign-off read 4.40 mW in
# the tree's cells against 4.06 mW at 0.25 ns; the clocks' own check holds the skew over all
# sinks, the partitions' registers included, to 0.8 ns.
export CLOCK_MAX_SKEW = 0.25
# The top's placement and repairs do not weigh power: at 2% of area for each 1% sign-off read
# its own cells at 27.878 and 27.908 mW against 28.053 mW, but setup slack fell to +0.100 ns
# in one of the two runs and an APB output's slew passed 1 ns; at 1% setup was +0.241 ns.

# route
export CLOCK_ROUTING_LAYERS = Metal5-TopMetal1
export ANTENNA_TCL = $(LEVEL_DIR)/antenna.tcl
export ANTENNA_CELL = sg13g2_antennanp

# finish
export ADDITIONAL_GDS += $(GLCM_VIEWS)/6_final.gds
