# Metal2 and Metal3 carry most pin access, so the global route leaves room on them for
# the detailed route, which otherwise spends most of its time there
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
foreach layer {Metal4 Metal5 TopMetal1} {
  set_global_routing_layer_adjustment $layer $::env(ROUTE_ADJUST_UPPER)
}

# Margins of the repairs that follow the global route. The memories' inputs have tight slew
# limits, and sign-off's extraction reads long nets about a tenth heavier than the flow's.
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
set ::env(SLEW_MARGIN) $::env(REPAIR_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(REPAIR_CAP_MARGIN)

# the clock's trunk and upper tree on the top layers, where a level asks for it
if {[info exists ::env(CLOCK_ROUTING_LAYERS)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

if {[info exists ::env(ANTENNA_TCL)]} {
  source $::env(ANTENNA_TCL)
}
