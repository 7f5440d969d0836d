source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_EDITS)

# A name as the netlist gives it, bus bits included, is found in its escaped form too.
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc eco_net {block name} {
  set net [find_net $block $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      utl::error FLW 940 "eco: no net $name in the base database"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "eco: no instance $name in the base database"
  }
  return $inst
}

# The nets whose pins change lose their wires and are routed again, and the cells whose
# pins change are listed for the run record.
set touched {}
set changes [open $::env(REPORTS_DIR)/eco_changes.rpt w]

proc reconnect {iterm net} {
  global touched changes
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old ne "NULL"} {
    lappend touched $old_name
    $old setDoNotTouch 0
    $iterm disconnect
    # a tie net left without loads goes with its pin
    if {[string match spare_tie_* [$old getName]] && [llength [$old getITerms]] <= 1} {
      foreach other [$old getITerms] {
        [$other getInst] setDoNotTouch 0
        $other disconnect
      }
      odb::dbNet_destroy $old
    }
  }
  set name ""
  if {$net ne ""} {
    $iterm connect $net
    set name [$net getName]
    lappend touched $name
  }
  puts $changes "pin [$inst getName]/[[$iterm getMTerm] getName] $old_name -> [expr {$name eq "" ? "open" : $name}]"
}

global_route -start_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# drivers whose nets the change takes over
foreach {name pin net} $moved_drivers {
  set iterm [[eco_inst $block $name] findITerm $pin]
  reconnect $iterm [expr {$net eq "" ? "" : [eco_net $block $net]}]
}

# spare gates, the first unused one of each cell in its cluster
set used {}
foreach {role cluster cell inputs output net} $spare_gates {
  set spare ""
  foreach inst [$block getInsts] {
    if {[string match spare_${cluster}_* [$inst getName]] && [[$inst getMaster] getName] eq $cell
        && [$inst getName] ni $used} {
      set spare $inst
      break
    }
  }
  if {$spare eq ""} {
    utl::error FLW 942 "eco: cluster $cluster has no spare $cell left for $role"
  }
  lappend used [$spare getName]
  $spare setDoNotTouch 0
  foreach {pin input} $inputs {
    reconnect [$spare findITerm $pin] [eco_net $block $input]
  }
  reconnect [$spare findITerm $output] [eco_net $block $net]
  lassign [$spare getLocation] x y
  puts $changes "spare [$spare getName] $cell $role at ([$block dbuToMicrons $x], [$block dbuToMicrons $y])"
}

# spare flip-flops: only the data input changes, so each stays on its chain in its place
foreach {chain net} $spare_flops {
  set flop [eco_inst $block spare_flop_${chain}_0]
  $flop setDoNotTouch 0
  reconnect [$flop findITerm D] [eco_net $block $net]
  lassign [$flop getLocation] x y
  puts $changes "spare [$flop getName] [[$flop getMaster] getName] chain $chain at ([$block dbuToMicrons $x], [$block dbuToMicrons $y])"
}

# inputs tied low, each to the nearest tie-low cell
foreach {name pin} $tied_inputs {
  set inst [eco_inst $block $name]
  lassign [$inst getLocation] x y
  set nearest ""
  set best 0
  foreach tie [$block getInsts] {
    if {[[$tie getMaster] getName] ne "sg13g2_tielo" || [[$tie findITerm L_LO] getNet] eq "NULL"} {
      continue
    }
    lassign [$tie getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $tie
      set best $distance
    }
  }
  reconnect [$inst findITerm $pin] [[$nearest findITerm L_LO] getNet]
  puts $changes "tied $name/$pin to [$nearest getName], [$block dbuToMicrons $best] um away"
}

# Each new cell takes the nearest run of decap and fill cells in a row that is wide enough
# for it, since the rows hold no empty site; the rest of the run is filled again later.
proc filler_runs {block} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" && ![string match *decap* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set runs {}
  dict for {y cells} $rows {
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      if {[llength $run] > 0 && [lindex $run end 1] != [lindex $cell 0]} {
        lappend runs [list $y $run]
        set run {}
      }
      lappend run $cell
    }
    lappend runs [list $y $run]
  }
  return $runs
}

set runs [filler_runs $block]
foreach {name cell place pins} $new_cells {
  set master [$db findMaster $cell]
  set width [$master getWidth]
  lassign $place x y
  set x [$block micronsToDbu $x]
  set y [$block micronsToDbu $y]
  set best ""
  set best_distance 0
  foreach run $runs {
    lassign $run row_y cells
    set start [lindex $cells 0 0]
    set end [lindex $cells end 1]
    if {$end - $start < $width} {
      continue
    }
    set spot [expr {max($start, min($x, $end - $width))}]
    set distance [expr {abs($spot - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $row_y $spot $cells]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 943 "eco: no run of decap and fill cells holds $name"
  }
  lassign $best row_y spot cells
  # fill cells are whole sites, so a spot on a cell edge is on the site grid
  foreach filler $cells {
    lassign $filler x0 x1 inst
    if {$x1 > $spot && $x0 < $spot + $width} {
      set spot [expr {min($spot, $x0)}]
    }
  }
  set orient ""
  foreach filler $cells {
    lassign $filler x0 x1 inst
    if {$x1 > $spot && $x0 < $spot + $width} {
      set orient [$inst getOrient]
      puts $changes "removed [$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $spot $row_y
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    reconnect [$inst findITerm $pin] [eco_net $block $net]
  }
  puts $changes "added $name $cell at ([$block dbuToMicrons $spot], [$block dbuToMicrons $row_y]),\
    [format %.1f [$block dbuToMicrons $best_distance]] um from ($place)"
  set runs [filler_runs $block]
}
check_placement -verbose
global_connect

# rerouted nets
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  puts $changes "rerouted $name"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $changes
puts "eco: [llength $touched] nets routed again"

# The metal fill of the routing layers goes before routing, since it shuts in the pins of the
# spares and new cells, and is laid again after it.
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] ni $::env(ECO_KEPT_FILL_LAYERS)} {
    odb::dbFill_destroy $fill
  }
}
# The top metal is held back from the new wires, which reach their loads on the lower
# layers, so that TopMetal1 and its fill stay as they are.
set_global_routing_layer_adjustment TopMetal1 $::env(ECO_TOP_METAL_ADJUST)
global_route -end_incremental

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

# fill cells in the cleared rooms, and metal fill again on the layers that the wires use
filler_placement $::env(ECO_FILL_CELLS)
set fill_rules $::env(OBJECTS_DIR)/eco_fill.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
for layer in sys.argv[3:]:
    del rules["layers"][layer]
json.dump(rules, open(sys.argv[2], "w"), indent=1)
} $::env(DENSITY_FILL_RULES) $fill_rules {*}$::env(ECO_KEPT_FILL_LAYERS)
density_fill -rules $fill_rules
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
