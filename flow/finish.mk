# metal fill for the kit's density rules
# Fill shapes of 1 um width, 4, 2 or 1 um long, 0.5 um apart and from other metal, reach
# the 35% that each of Metal1 to Metal5 needs; the platform's wider shapes and spacing left
# the partition at 24 to 30% on Metal2 to Metal4.
export USE_FILL = 1
export DENSITY_FILL_RULES = $(FLOW_DIR)/fill.json
export PRE_DENSITY_FILL_TCL = $(FLOW_DIR)/scripts/fill_layers.tcl
