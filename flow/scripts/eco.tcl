source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# sign-off's parasitics, one file a corner
foreach {corner file} $::env(ECO_PARASITICS) {
  read_spef -corner $corner $file
}

# A routed net that the files leave out means that they were extracted from another
# layout, whose slacks would steer the repair wrongly.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [lrange [split [sta::redirect_string_end] \n] 1 end]
set stale {}
foreach name $unannotated {
  set pin [get_pins -quiet [string trim $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string trim $name]]
  }
  if {$pin eq ""} {
    continue
  }
  # the spare gates' outputs are on no net
  set pin_net [get_nets -quiet -of_objects $pin]
  if {$pin_net in {"" NULL}} {
    continue
  }
  set net [$block findNet [get_full_name $pin_net]]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    lappend stale [$net getName]
  }
}
if {[llength $stale] > 0} {
  utl::error FLW 911 "[llength $stale] routed nets have no parasitics, such as [lindex $stale 0]: extract them from this layout"
}

proc report_slacks {title} {
  puts "eco: $title"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format summary
  report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format summary
}
report_slacks "before, on sign-off's parasitics"

# each cell's master and place, and each net's pins, taken without the fill cells
proc layout_state {block} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [layout_state $block] cells_before nets_before

# The gate with the slowest output slew on a late path, which on the APB paths drives a long
# detour of its own. Ports and held cells (port buffers, the clock trunk) are passed over.
proc slowest_driver {block path_end} {
  set slowest ""
  set worst 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    if {[[$block findInst [get_full_name [get_property $pin instance]]] isDoNotTouch]} {
      continue
    }
    if {[get_property $pin slew_max] > $worst} {
      set worst [get_property $pin slew_max]
      set slowest $pin
    }
  }
  return $slowest
}

# Setup repair's own buffering spread 96 to 280 buffers over the APB read multiplexer to
# mend two ends, so each late path first gets one buffer beside its slowest gate, and
# sizing then takes what is left.
global_route -start_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set buffered {}
for {set round 0} {$round < $::env(ECO_BUFFER_ROUNDS)} {incr round} {
  set drivers {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
    set pin [slowest_driver $block $path_end]
    if {$pin ne "" && [get_full_name [get_nets -of_objects $pin]] ni $buffered} {
      lappend drivers $pin
    }
  }
  if {[llength $drivers] == 0} {
    break
  }
  foreach pin [lsort -unique $drivers] {
    set net [get_full_name [get_nets -of_objects $pin]]
    puts "eco: buffer on $net after [get_full_name $pin], [format %.2f [get_property $pin slew_max]] ns slew"
    lassign [[$block findInst [get_full_name [get_property $pin instance]]] getLocation] x y
    insert_buffer -net $net -buffer_cell $::env(ECO_BUFFER_CELL) -buffer_name eco_buffer -net_name eco_net \
      -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
    lappend buffered $net
  }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence size -skip_last_gasp -verbose

# Hold is repaired only at ends that the edits took below the margin, and the electrical
# limits only where they broke one: left to itself, either step also pads or buffers nets
# that sign-off passes.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -verbose

# The row nearest a point, and the point on it below or above that point.
proc nearest_row_spot {block x y} {
  set best {}
  set distance {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set gap [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance eq "" || $gap < $distance} {
      set distance $gap
      set best [list $x [$box yMin] [$row getOrient]]
    }
  }
  return $best
}

# An output port whose wire breaks the slew limit has its driver moved to the row nearest
# its pin. The APB outputs run up the middle channel, which holds no cell, so a buffer put
# in for them is legalized back into the band, and one such repair took a pin from 1.01 ns
# to 1.13 ns. Other violations go to repair_design.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violators [string trim [sta::redirect_string_end]]
set moved {}
set handled {}
foreach line [split $violators \n] {
  set name [lindex $line 0]
  if {[llength $line] < 4 || [get_ports -quiet $name] eq "" || [get_property [get_ports $name] direction] ne "output"} {
    continue
  }
  set term [$block findBTerm $name]
  set driver [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
  if {$term eq "NULL" || [llength $driver] != 1} {
    continue
  }
  set inst [$block findInst [get_full_name [get_property $driver instance]]]
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $moved} {
    continue
  }
  set pin_box [$term getBBox]
  set spot [nearest_row_spot $block [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {$spot eq ""} {
    continue
  }
  lassign $spot x y orient
  lassign [$inst getLocation] old_x old_y
  $inst setOrient $orient
  $inst setLocation $x $y
  puts "eco: $name's driver [$inst getName] moved from ([$block dbuToMicrons $old_x], [$block dbuToMicrons $old_y]) to ([$block dbuToMicrons $x], [$block dbuToMicrons $y])"
  lappend moved [$inst getName]
  lappend handled $name
}
if {$violators ne ""} {
  puts $violators
}
set left {}
foreach line [split $violators \n] {
  if {[string match *VIOLATED* $line] && [lindex $line 0] ni $handled} {
    lappend left $line
  }
}
if {[llength $left] > 0} {
  repair_design
}
report_slacks "after the repairs, with estimates on the nets that they changed"

# The decap and fill cells stay where they were put before routing, except around new and
# resized cells, which get room to be legalized in. Only those cells may move: the rest
# are held while the rows are legalized. Where the room is too small for them (DPL-0036,
# seen once with two cells beside a long buffer), the room is doubled, up to four times
# ECO_ROOM, and the step stops if they still find no place.
proc eco_rooms {block cells_before moved margin} {
  set rooms {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" && (![dict exists $cells_before [$inst getName]]
        || [lindex [dict get $cells_before [$inst getName]] 0] ne [$master getName]
        || [$inst getName] in $moved)} {
      set box [$inst getBBox]
      lappend rooms [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $rooms
}
proc eco_clear {block rooms} {
  set cleared 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach room $rooms {
      lassign $room x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  return $cleared
}
foreach scale {1 2 4} {
  set margin [$block micronsToDbu [expr {$::env(ECO_ROOM) * $scale}]]
  set rooms [eco_rooms $block $cells_before $moved $margin]
  set cleared [eco_clear $block $rooms]
  puts "eco: $cleared decap and fill cells cleared within [expr {$::env(ECO_ROOM) * $scale}] um\
    of [llength $rooms] new and resized cells"
  set held {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $moved && ([$master getType] eq "CORE_SPACER"
        || ([dict exists $cells_before [$inst getName]]
            && [lindex [dict get $cells_before [$inst getName]] 0] eq [$master getName]))} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {!$failed} {
    break
  }
  if {$scale == 4} {
    utl::error FLW 931 "eco: the new and resized cells find no place within\
      [expr {$::env(ECO_ROOM) * $scale}] um: $message"
  }
  puts "eco: legalizing failed ($message), room doubled"
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again. The changes are
# listed for the frozen-design check of sign-off.
lassign [layout_state $block] cells_after nets_after
set changes [open $::env(REPORTS_DIR)/eco_changes.rpt w]
set touched {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    puts $changes "added $name [lindex $state 0]"
  } elseif {[dict get $cells_before $name] ne $state} {
    puts $changes "changed $name [lindex [dict get $cells_before $name] 0] [lindex $state 0]"
  } else {
    continue
  }
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    puts $changes "removed $name [lindex $state 0]"
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend touched $name
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  puts $changes "rerouted $name"
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $changes
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental

# The metal fill is laid again once the nets are routed.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# detailed route and antennas, as in the route stage
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# fill and supplies: plain fill cells in the cleared rooms, since the router has passed
filler_placement $::env(ECO_FILL_CELLS)
density_fill -rules $::env(DENSITY_FILL_RULES)
global_connect
check_placement -verbose
report_slacks "after routing"
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
