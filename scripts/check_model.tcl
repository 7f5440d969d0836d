source [file join [file dirname [info script]] read_layout.tcl]

# A level's timing model against the level itself at its ports, at one corner: the full
# step keeps the figures of the final netlist, the model step those of the model in a
# wrapper. Each figure counts from the ideal clock edge at the clock port, so the port
# budgets leave it unchanged: an input's latest and earliest arrival that meet setup and
# hold, and an output's latest and earliest arrival.
set step [required MODEL_STEP]
set top [required MODEL_TOP]
set corner [required CHECK_CORNER]
set figures [required MODEL_FIGURES]
set wrapper [required MODEL_WRAPPER]
set port_sdc [required MODEL_PORT_SDC]

# every loaded net annotated; a driver whose name the design does not resolve counts as
# loaded, so that a changed report cannot pass unseen
proc check_annotation {spef} {
  with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
  set reports 0
  set drivers {}
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
      incr reports
    } elseif {$reports > 0 && [string trim $line] ne ""} {
      lappend drivers [string trim $line]
    }
  }
  if {$reports != 2} {
    puts "MISS parasitics: no annotation report for $spef"
    exit 2
  }
  set loaded {}
  foreach name $drivers {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq "" || [llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0} {
    puts "MISS parasitics: [llength $loaded] loaded nets lack them in $spef, such as [lindex $loaded 0]"
    exit 2
  }
}

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

# {check clock figure slack bound} for each clock that times the port, where the bound is
# the clock or a set_max_delay
proc port_figures {port direction} {
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach side {max min} check [expr {$direction eq "input" ? {setup hold} : {late early}}] {
      if {$direction eq "input"} {
        set ends [find_timing_paths -path_delay $side -from $port -to $clock -group_path_count 1 -sort_by_slack]
      } else {
        set ends [find_timing_paths -path_delay $side -from $clock -to $port -group_path_count 1 -sort_by_slack]
      }
      if {[llength $ends] == 0} {
        continue
      }
      set end [lindex $ends 0]
      set slack [$end slack]
      if {$direction eq "output"} {
        set figure [$end data_arrival_time]
      } else {
        set start [[[$end path] start_path] arrival]
        set figure [expr {$side eq "max" ? $start + $slack : $start - $slack}]
      }
      set bound [expr {[$end is_path_delay] ? "max_delay" : "clock"}]
      lappend found [list $check $name [ns $figure] [ns $slack] $bound]
    }
  }
  return $found
}

proc signal_ports {} {
  set clocks [clock_ports]
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks || [get_property $port direction] ni {input output}} {
      continue
    }
    lappend ports $port
  }
  return [lsort -dictionary -index 0 [lmap port $ports { list [get_full_name $port] $port }]]
}

if {$step eq "full"} {
  foreach lib [need CHECK_LIBS] {
    read_liberty $lib
  }
  read_verilog [need MODEL_NETLIST]
  link_design $top
  read_spef [need CHECK_SPEF]
  check_annotation [setting CHECK_SPEF]

  # The board's driving cell is set aside while the constraints are read, and every input
  # takes its edge instead. A driver would see a port's whole wire at once in the model,
  # as one pin capacitance, and the figures would show the driver rather than the model.
  rename set_driving_cell model_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc [need CHECK_SDC]
  rename set_driving_cell {}
  rename model_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  set_input_transition [required MODEL_INPUT_SLEW] [all_inputs]
  puts "full: [setting MODEL_NETLIST], [setting CHECK_SPEF], [setting CHECK_SDC], inputs with [setting MODEL_INPUT_SLEW] ns edges"

  # figures of every port
  set out [open $figures w]
  puts $out "port\tdirection\tcheck\tclock\tfigure_ns\tslack_ns\tbound"
  foreach clock [clock_ports] {
    puts $out "$clock\tclock\t-\t-\t-\t-\t-"
  }
  foreach item [signal_ports] {
    lassign $item name port
    set direction [get_property $port direction]
    set found [port_figures $port $direction]
    if {[llength $found] == 0} {
      puts $out "$name\t$direction\tnone\t-\t-\t-\t-"
    }
    foreach figure $found {
      puts $out [join [list $name $direction {*}$figure] \t]
    }
  }
  close $out

  # a wrapper with the level's ports, for the model as one cell
  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus [get_property $port direction]
    } else {
      dict set buses $name {}
      dict set directions $name [get_property $port direction]
    }
  }
  set out [open $wrapper w]
  puts $out "module ${top}_model ([join [dict keys $buses] {, }]);"
  dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $out "  [dict get $directions $name] $range$name;"
  }
  puts $out "  $top model ([join [lmap name [dict keys $buses] { string cat . $name ( $name ) }] {, }]);"
  puts $out "endmodule"
  close $out

  write_sdc -digits 6 $port_sdc
  puts "full: [llength [signal_ports]] signal ports, figures in $figures"
  exit 0
}

# model step
set tolerance [required MODEL_TOLERANCE]
set misses 0
foreach lib [need MODEL_LIBERTY] {
  read_liberty $lib
}
read_verilog [need MODEL_WRAPPER]
link_design ${top}_model
puts "model: [setting MODEL_LIBERTY]"
if {[setting CHECK_EDIT] ne ""} {
  puts "edit: [setting CHECK_EDIT]"
}

# the full step's constraints on ports and clocks; port budgets lose their reference
# pins, which lie inside the level, and count from the clock edge
set file [open [need MODEL_PORT_SDC]]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept {}
set dropped {}
foreach command [split $text \n] {
  set command [string trim $command]
  if {$command eq "" || [string index $command 0] eq "#"} {
    continue
  }
  regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $command {} command
  set name [lindex [split $command] 0]
  if {$name in {current_design set_driving_cell} || [regexp {get_pins|get_cells|get_nets} $command]} {
    dict incr dropped $name
    continue
  }
  dict incr kept $name
  lappend commands $command
}
puts "constraints kept: $kept"
puts "constraints left out: $dropped"
foreach command $commands {
  eval $command
}

# the model's pins
set model_pins {}
foreach pin [get_pins model/*] {
  dict set model_pins [get_property $pin lib_pin_name] 1
}
set file [open [need MODEL_FIGURES]]
gets $file
set rows {}
while {[gets $file line] >= 0} {
  lappend rows [split $line \t]
}
close $file

# comparison
# A port bounded by set_max_delay -ignore_clock_latency (the resets) is shown and not judged:
# the model folds the clock's insertion into every arc, so it cannot hold such a bound.
set report [open [required MODEL_REPORT] w]
puts $report "port\tcheck\tclock\tfull_ns\tmodel_ns\tdifference_ns\tjudged"
set worst [dict create setup 0.0 hold 0.0 late 0.0 early 0.0]
set compared 0
set untimed 0
set bounded 0
foreach row $rows {
  lassign $row name direction check clock figure slack bound
  if {![dict exists $model_pins $name]} {
    incr misses
    puts "MISS pins: $name is not a pin of the model"
    continue
  }
  if {$direction eq "clock"} {
    continue
  }
  set found [port_figures [get_ports $name] $direction]
  if {$check eq "none"} {
    incr untimed
    set model_checks [lsort -unique [lmap item $found { string cat [lindex $item 0] / [lindex $item 1] }]]
    puts $report "$name\tnone\t-\t-\t[join $model_checks { }]\t-\tuntimed in full"
    continue
  }
  set model {}
  foreach item $found {
    if {[lindex $item 0] eq $check && [lindex $item 1] eq $clock} {
      set model [lindex $item 2]
    }
  }
  if {$model eq ""} {
    incr misses
    puts "MISS arcs: the model has no $check arc of $name on $clock"
    puts $report "$name\t$check\t$clock\t$figure\t-\t-\tmissing"
    continue
  }
  set difference [format %.4f [expr {$model - $figure}]]
  if {$bound eq "max_delay"} {
    incr bounded
    puts "bounded: $name $check on $clock by set_max_delay, $figure ns in full and $model ns in the model, not judged"
    puts $report "$name\t$check\t$clock\t$figure\t$model\t$difference\tmax_delay"
    continue
  }
  incr compared
  puts $report "$name\t$check\t$clock\t$figure\t$model\t$difference\tyes"
  if {abs($difference) > abs([dict get $worst $check])} {
    dict set worst $check $difference
  }
  if {abs($difference) > $tolerance} {
    incr misses
    puts "MISS $check: $name on $clock is $model ns in the model and $figure ns in full, $difference ns apart"
  }
}
close $report

dict for {check difference} $worst {
  puts "FIGURE $top.model_${check}_difference_${corner}_ns $difference"
}
puts "FIGURE $top.model_figures_compared_$corner $compared"
puts "FIGURE $top.model_ports_untimed_$corner $untimed"
puts "FIGURE $top.model_figures_bounded_$corner $bounded"
if {$compared == 0} {
  incr misses
  puts "MISS figures: nothing was compared"
}
if {$misses > 0} {
  puts "check_model: $top at $corner FAILED"
  exit 1
}
puts "check_model: $top at $corner passed"
