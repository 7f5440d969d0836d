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

# Output ports whose wires run a long way from their driver, where a level names them
# (WIDE_PORTS), route at twice the least width and spacing. The top's APB outputs cross
# 1.6 mm of channel without rows on Metal4, where no repeater can stand, and sign-off read
# their slew at 0.98 to 1.07 ns against the limit of 1 ns from one layout to the next.
if {[info exists ::env(WIDE_PORTS)]} {
  create_ndr -name wide_ports -width {Metal2:Metal5 0.4} -spacing {Metal2:Metal5 0.42}
  set wide 0
  foreach port [get_ports $::env(WIDE_PORTS)] {
    assign_ndr -ndr wide_ports -net [get_full_name [get_nets -of_objects $port]]
    incr wide
  }
  puts "wide ports: $wide nets at twice the least width and spacing"
}
