source [file join [file dirname [info script]] read_layout.tcl]

set run [required POWER_RUN]
set mode [required POWER_MODE]
set scope [split [required POWER_SCOPE] /]
set least [setting POWER_ANNOTATED_PCT 95]
set memories [required POWER_MEMORIES]
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}

proc stop {text} {
  puts "MISS $text"
  puts "power_run: FAILED"
  exit 2
}

# both levels' final netlists at the typical corner, with sign-off's parasitics, the
# partition's once for every instance, and the constraints of the run's mode
foreach lib [need POWER_LIBS] {
  read_liberty $lib
}
foreach netlist [need POWER_NETLISTS] {
  read_verilog $netlist
}
link_design [required POWER_TOP]
set_cmd_units -time ns -capacitance pF

set ::clock_tree_built 1
foreach sdc [need POWER_SDC] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef [need POWER_SPEF]
set instances [required POWER_INSTANCES]
foreach instance $instances {
  read_spef -path $instance [need POWER_BLOCK_SPEF]
}
puts "parasitics: [setting POWER_SPEF], [setting POWER_BLOCK_SPEF] in $instances"

# every loaded net carries parasitics; the top's unread APB inputs drive no load
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set reports 0
set loaded 0
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    incr reports
    continue
  }
  set name [string trim $line]
  if {$reports == 0 || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    if {[incr loaded] <= 5} {
      puts "no parasitics: $name"
    }
  }
}
if {$reports != 2} {
  stop "parasitics: no annotation report"
}
if {$loaded > 0} {
  stop "parasitics: $loaded loaded nets lack them"
}

# Switching activity of every net over the window, by its path below the bench's scope
# with the escapes left out, which both the simulator's and the timer's names carry
# differently.
set channel [open [need POWER_ACTIVITY]]
set stack {}
set prefix ""
set inside 0
set duration 0
set tick 1e-12
array set toggles {}
set nets 0
set unknown 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> net low high lost count]} {
    if {!$inside} {
      continue
    }
    set known [expr {$low + $high}]
    set toggles([string map {\\ {}} $prefix$net]) \
      [list [expr {$count / ($duration * $tick)}] [expr {$known > 0 ? double($high) / $known : 0.0}]]
    incr nets
    if {$lost > 0} {
      incr unknown
    }
    continue
  }
  regexp {^\(DURATION (\d+)\)} $line -> duration
  if {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)} $line -> size scale]} {
    set tick [expr {$size * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $scale]}]
  }
  set depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
  if {$depth > 0 && [regexp {^\(INSTANCE (\S+)} $line -> name]} {
    lappend stack $name
  } elseif {$depth > 0} {
    lappend stack ""
  } elseif {$depth < 0} {
    set stack [lrange $stack 0 end-1]
  } else {
    continue
  }

  # the path of the open instances, from the bench's scope down
  set path [lsearch -all -inline -not -exact $stack ""]
  set inside [expr {[lrange $path 0 [llength $scope]-1] eq $scope}]
  set prefix [join [lrange $path [llength $scope] end] /]
  if {$prefix ne ""} {
    append prefix /
  }
}
close $channel
set window_ns [expr {$duration * $tick * 1e9}]
puts [format "activity: %s, %d nets over %.3f us, %d of them unknown for a while" \
  [setting POWER_ACTIVITY] $nets [expr {$window_ns * 1e-3}] $unknown]
if {$nets == 0 || $duration == 0} {
  stop "activity: no nets below [join $scope /] or an empty window in [setting POWER_ACTIVITY]"
}

# the measured clock must run at the constraints' period
set clock [get_clocks [required POWER_CLOCK]]
set period [get_property $clock period]
set port [get_property [lindex [get_property $clock sources] 0] full_name]
if {![info exists toggles($port)]} {
  stop "activity: no toggles of the clock port $port"
}
set measured [expr {2.0 / [lindex $toggles($port) 0] * 1e9}]
puts [format "clock: %s toggles with a period of %.4f ns, %.4f ns constrained" $port $measured $period]
if {abs($measured - $period) > 0.01 * $period} {
  miss [format "clock: %s runs at %.4f ns in the window, not the constrained %.4f ns" $port $measured $period]
}

# every connected signal pin of every cell takes its net's activity
set pins 0
set missing 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    stop "cells: no Liberty for [get_full_name $inst] ([get_property $inst ref_name])"
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set key [string map {\\ {}} [get_full_name [$pin net]]]
    if {[info exists toggles($key)]} {
      sta::set_power_pin_activity $pin {*}$toggles($key)
    } else {
      incr missing
    }
  }
}
foreach port [all_inputs] {
  set key [string map {\\ {}} [get_full_name $port]]
  if {[info exists toggles($key)]} {
    sta::set_power_input_port_activity $port {*}$toggles($key)
  }
}
puts "activity: $missing of $pins pins have no net in [setting POWER_ACTIVITY]"

# Annotated pins are those whose power takes the activity set here. The timer keeps its
# own for pins that the constraints hold constant.
set annotated_pins 0
set shown 0
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated_pins
    } elseif {[incr shown] <= 5} {
      puts "not annotated: [get_full_name $pin] [get_property $pin activity]"
    }
  }
}
set annotated_pct [expr {$pins > 0 ? 100.0 * $annotated_pins / $pins : 0.0}]
puts [format "FIGURE %s.annotated_pct %.2f" $run $annotated_pct]
puts "activity: $annotated_pins of $pins pins annotated"
if {$annotated_pct < $least} {
  miss [format "activity: %.2f%% of the pins annotated from %s, at least %s%% wanted" \
    $annotated_pct [setting POWER_ACTIVITY] $least]
}

report_power -digits 4

# Power by level, by memory and by unit. A cell's unit is the first name of its path
# inside its level, and the cells that synthesis and repair named go to clock_tree and other.
set scene [sta::cmd_scene]
set levels [dict create top 0.0]
foreach instance $instances {
  dict set levels $instance 0.0
}
set units [dict create]
set memory 0.0
set memory_count 0
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set watts [lindex [sta::instance_power $inst $scene] 3]
  set name [string map {\\ {}} [get_full_name $inst]]
  set level top
  if {[regexp {^([^/]+)/(.*)$} $name -> outer inner] && [dict exists $levels $outer]} {
    set level $outer
    set name $inner
  }
  dict set levels $level [expr {[dict get $levels $level] + $watts}]
  if {[regexp {^([A-Za-z][A-Za-z0-9_]*)[.\[]} $name -> first]} {
    set unit $first
  } elseif {[string match clkbuf* $name]} {
    set unit clock_tree
  } else {
    set unit other
  }
  set group [expr {$level eq "top" ? "tde_top" : "tde_glcm"}]
  dict set units $group $unit [expr {([dict exists $units $group $unit] ? [dict get $units $group $unit] : 0.0) + $watts}]
  if {[get_property $inst ref_name] in $memories} {
    set memory [expr {$memory + $watts}]
    incr memory_count
  }
  set total [expr {$total + $watts}]
}
puts "memories: $memory_count instances"
if {$memory_count == 0} {
  miss "memories: no instance of $memories"
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

puts "FIGURE $run.power_top_mw [mw [dict get $levels top]]"
foreach instance $instances {
  puts "FIGURE $run.power_${instance}_mw [mw [dict get $levels $instance]]"
}
puts "FIGURE $run.power_mw [mw $total]"
puts "FIGURE $run.memory_power_mw [mw $memory]"

if {$misses > 0} {
  puts "power_run: $run FAILED with $misses misses"
  exit 1
}

# the run's row of the table, written only when it passed
set row [list $run $mode [required POWER_CYCLES] [format %.3f [expr {$window_ns * 1e-3}]] [mw [dict get $levels top]]]
foreach instance $instances {
  lappend row [mw [dict get $levels $instance]]
}
lappend row [mw $total] [mw $memory] [format %.1f [expr {100.0 * $memory / $total}]] [format %.2f $annotated_pct]
set channel [open [required POWER_ROW] w]
puts $channel [join $row \t]
close $channel

set channel [open [required POWER_UNITS] w]
dict for {group entries} $units {
  dict for {unit watts} $entries {
    puts $channel [join [list $run $group $unit [mw $watts]] \t]
  }
}
close $channel
puts "power_run: $run passed"
