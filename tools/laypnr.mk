# placement and routing by laypnr, which runs the flow's OpenROAD scripts
export OPENROAD_EXE = /usr/local/bin/laypnr

# this include, which the flow's tree stage is keyed on, since it holds the tree step's options
LAYOUT_TOOL_MK := $(abspath $(lastword $(MAKEFILE_LIST)))

# settings of the layout tool for the sessions that write timing views
export VIEWS_TIMING_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/views_timing.tcl

# the layout tool's own setting that has its steps price power (flow/scripts/post_floorplan.tcl)
export POWER_PRICE_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/power_price.tcl

# the tree step's own options (flow/route.mk): its skew limit, and with CLOCK_TREE_TIMING = 0 a
# tree balanced without regard to the data paths; expanded within each level's flow
export CLOCK_TREE_TOOL_ARGS = -max_skew $$(CLOCK_MAX_SKEW) $$(if $$(filter 0,$$(CLOCK_TREE_TIMING)),-no_timing)
