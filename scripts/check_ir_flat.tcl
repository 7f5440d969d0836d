source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] ir_common.tcl]
clear_report

set step [required FLAT_STEP]
set run [setting IR_RUN $step]
set mode [setting IR_MODE func]
set scale [setting IR_SCALE 1.25]
set supply [setting IR_SUPPLY 1.2]
set misses {}

proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}

proc stop {text} {
  puts "MISS $text"
  puts "check_ir_flat: FAILED"
  exit 2
}

# default activity of every leaf instance, in watts, by its name in the layout, which keeps
# the escapes that the timer's names drop
proc leaf_power {scene} {
  set powers [dict create]
  foreach inst [sta::network_leaf_instances] {
    dict set powers [[sta::sta_to_db_inst $inst] getName] [lindex [sta::instance_power $inst $scene] 3]
  }
  return $powers
}

# worst drop of a rail by instance, from the solver's voltage file
proc rail_drops {net file} {
  global supply
  set drops [dict create]
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {![dict exists $drops $inst] || $drop > [dict get $drops $inst]} {
      dict set drops $inst $drop
    }
  }
  close $channel
  return $drops
}

proc percent {volts} {
  global supply
  return [expr {100.0 * $volts / $supply}]
}

read_layout
set block [ord::get_db_block]
set level [$block getName]
set scene [sta::cmd_scene]
set output [setting CHECK_OUT .]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# shift: the timer's power at the shift activity, with the mode's constraints read, in
# both steps; functional: the default activity, scaled to the figures given
set tag [expr {$mode eq "func" ? "" : "_$mode"}]
if {$mode eq "shift"} {
  set toggle [setting SHIFT_TOGGLE 0.5]
  shift_activity $toggle
  set basis [format "the timer's power with scan data toggling in %g%% of each group's shift cycles" [expr {$toggle * 100}]]
} else {
  set basis "scaled from the default activity to the functional figures given"
}

# partition alone: its cells' power, and its own drop at each cell when fed at its
# TopMetal1 pins
if {$step eq "partition"} {
  set powers [leaf_power $scene]
  set total [tcl::mathop::+ {*}[dict values $powers]]
  if {$mode eq "shift"} {
    set factor $scale
    puts [format "power: %.3f mW in shift" [expr {$total * 1e3}]]
  } else {
    set given [expr {[required IR_POWER_MW] * 1e-3}]
    set factor [expr {$scale * $given / $total}]
    puts [format "power: %.3f mW at the default activity, %.3f mW given" [expr {$total * 1e3}] [expr {$given * 1e3}]]
  }
  dict for {name watts} $powers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      stop "power: no instance $name in the layout"
    }
    psm::set_inst_power $inst $scene [expr {$watts * $factor}]
  }
  set alone [dict create]
  foreach net {VDD VSS} {
    set file [file join $output ${run}_$net.csv]
    analyze_power_grid -net $net -voltage_file $file
    dict set alone $net [rail_drops $net $file]
    set worst [tcl::mathfunc::max {*}[dict values [dict get $alone $net]]]
    puts [format "FIGURE %s.ir_alone%s_%s_pct %.4f" $level $tag $net [percent $worst]]
  }
  set channel [open [required POWER_LIST] w]
  puts $channel [list mode $mode]
  dict for {name watts} $powers {
    set drops {}
    foreach net {VDD VSS} {
      lappend drops [expr {[dict exists $alone $net $name] ? [dict get $alone $net $name] : 0.0}]
    }
    puts $channel [list $name [expr {$watts * $factor}] {*}$drops]
  }
  close $channel
  puts "check_ir_flat: $level powers and drops written to [setting POWER_LIST]"
  exit 0
}

# taps: the top's supply pins, on TopMetal2 at the north and south edges
set report [list "level: $level" "mode: $mode" \
  "run: flat, every partition's cells and supply grid drawn into the top, fed at the top's taps alone" \
  "layout: [setting CHECK_DEF]" "partition layout: [setting BLOCK_DEF]" "corner: [setting CHECK_CORNER typ] at $supply V"]
set feeds {}
set die [$block getDieArea]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    stop "sources: $net has no pins"
  }
  set north 0
  set south 0
  set count 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr count
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        miss "sources: $net has a pin on [[$box getTechLayer] getName]"
      } elseif {[$box yMax] == [$die yMax]} {
        incr north
      } elseif {[$box yMin] == [$die yMin]} {
        incr south
      }
    }
  }
  puts "sources: $net at $count taps, $north north and $south south"
  lappend feeds "feed $net: [feed_points $block $net]"
  set taps [setting IR_TAPS 6]
  if {$north != $taps / 2 || $south != $taps / 2 || $count != $taps} {
    miss "sources: $net has $north taps north and $south south, [expr {$taps / 2}] on each edge wanted"
  }
  if {$count == 0} {
    stop "sources: $net has no pins"
  }
}

# power of the top's own cells
set partition_master [required PARTITION_MASTER]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] == 0} {
  stop "partitions: no instance of $partition_master in $level"
}
set own [dict create]
dict for {name watts} [leaf_power $scene] {
  if {[[[$block findInst $name] getMaster] getName] ne $partition_master} {
    dict set own $name $watts
  }
}
set own_total [tcl::mathop::+ {*}[dict values $own]]
if {$mode eq "shift"} {
  set own_mw [expr {$own_total * 1e3}]
  set own_factor $scale
  puts [format "power: the top's own cells %.3f mW in shift" $own_mw]
} else {
  set partition_mw [required IR_POWER_MW]
  if {[setting TOP_POWER_MW] ne ""} {
    set own_mw [expr {[setting TOP_POWER_MW] - [llength $partitions] * $partition_mw}]
    puts [format "power: the top's own cells %.3f mW, the level's %s mW less %d partitions" $own_mw [setting TOP_POWER_MW] [llength $partitions]]
    if {$own_mw <= 0} {
      stop "power: the top's figure is less than its partitions'"
    }
  } else {
    set own_mw $partition_mw
    puts [format "power: the top's own cells %.3f mW, the partition's figure standing in, because the top has no sign-off figure" $own_mw]
  }
  set own_factor [expr {$scale * $own_mw * 1e-3 / $own_total}]
  puts [format "power: the top's own cells %.3f mW at the default activity" [expr {$own_total * 1e3}]]
}

# power and own drop of each partition cell, from the partition's run
set block_power [dict create]
set block_alone [dict create]
set channel [open [need POWER_LIST]]
gets $channel header
if {$header ne [list mode $mode]} {
  close $channel
  stop "power: [setting POWER_LIST] does not hold the partition's $mode powers"
}
while {[gets $channel line] >= 0} {
  lassign $line name watts vdd vss
  dict set block_power $name $watts
  dict set block_alone $name [dict create VDD $vdd VSS $vss]
}
close $channel
set listed [tcl::mathop::+ {*}[dict values $block_power]]
if {$mode eq "shift"} {
  set partition_mw [expr {$listed / $scale * 1e3}]
  puts [format "power: the partition's cells %.3f mW in shift" $partition_mw]
} elseif {abs($listed - $scale * $partition_mw * 1e-3) > 1e-3 * $listed} {
  stop [format "power: the partition's list holds %.3f mW, not %s times %s mW" [expr {$listed * 1e3}] $scale $partition_mw]
}

# the partition's own layout, in a database of its own
set other [odb::dbDatabase_create]
foreach lef [need BLOCK_LEFS] {
  odb::read_lef $other $lef
}
odb::read_def [$other getTech] [need BLOCK_DEF]
set source [[$other getChip] getBlock]
puts "layout: [setting BLOCK_DEF]"
set master [[lindex $partitions 0] getMaster]
set source_die [$source getDieArea]
if {[$source getName] ne $partition_master || [$source_die dx] != [$master getWidth] || [$source_die dy] != [$master getHeight]} {
  stop "partitions: [setting BLOCK_DEF] holds [$source getName] of [$source_die dx] x [$source_die dy], not the $partition_master of the top"
}

# a point of the partition's layout where one copy puts it
proc place {transform x y} {
  set point [odb::new_Point $x $y]
  $transform apply $point
  return [list [$point x] [$point y]]
}

proc place_box {transform x1 y1 x2 y2} {
  lassign [place $transform $x1 $y1] ax ay
  lassign [place $transform $x2 $y2] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# a via of the partition's grid in the top, turned as the copy is
set vias [dict create]
proc copy_via {via orient} {
  global vias block tech
  set name "[[$via getBlock] getName]_${orient}_[$via getName]"
  if {![dict exists $vias $name]} {
    set copy [odb::dbVia_create $block $name]
    set turn [odb::dbTransform]
    $turn setOrient $orient
    foreach box [$via getBoxes] {
      lassign [place_box $turn [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      odb::dbBox_create $copy [$tech findLayer [[$box getTechLayer] getName]] $x1 $y1 $x2 $y2
    }
    dict set vias $name $copy
  }
  return [dict get $vias $name]
}

set tech [ord::get_db_tech]
set copied [dict create]
foreach partition $partitions {
  set prefix [$partition getName]
  set transform [odb::dbTransform]
  $transform setOffset [odb::new_Point [expr {-[$source_die xMin]}] [expr {-[$source_die yMin]}]]
  set result [odb::dbTransform]
  $transform concat [$partition getTransform] $result
  set transform $result
  set orient [$transform getOrient]

  # cells, without fill, which draws no current
  set cells 0
  foreach inst [$source getInsts] {
    set cell_master [$inst getMaster]
    if {[$cell_master getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $block_power $name]} {
      stop "power: $name of $prefix is not in [setting POWER_LIST]"
    }
    set copy_master [[$tech getDb] findMaster [$cell_master getName]]
    if {$copy_master eq "NULL"} {
      stop "partitions: no view of [$cell_master getName] at the top (CHECK_LEFS)"
    }
    set copy [odb::dbInst_create $block $copy_master "$prefix/$name"]
    set turn [odb::dbTransform]
    $turn setOrient [$inst getOrient]
    set result [odb::dbTransform]
    $turn concat $transform $result
    set box [$inst getBBox]
    lassign [place_box $transform [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1
    $copy setOrient [$result getOrient]
    $copy setLocation $x1 $y1
    $copy setPlacementStatus FIRM
    dict set copied "$prefix/$name" [list $name $prefix]
    incr cells
  }

  # supply wires and vias, on the top's net at the copy's supply pin
  foreach net [$source getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set iterm [$partition findITerm [$net getName]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      stop "partitions: the supply pin [$net getName] of $prefix is unconnected"
    }
    set target [$iterm getNet]
    set wires 0
    set cuts 0
    foreach wire [$net getSWires] {
      set swire [odb::dbSWire_create $target ROUTED]
      foreach box [$wire getWires] {
        set shape [$box getWireShapeType]
        if {[$box isVia]} {
          lassign [place $transform {*}[$box getViaXY]] x y
          if {[$box getTechVia] ne "NULL"} {
            set via [$tech findVia [[$box getTechVia] getName]]
          } else {
            set via [copy_via [$box getBlockVia] $orient]
          }
          odb::dbSBox_create $swire $via $x $y $shape
          incr cuts
        } else {
          lassign [place_box $transform [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
          odb::dbSBox_create $swire [$tech findLayer [[$box getTechLayer] getName]] $x1 $y1 $x2 $y2 $shape
          incr wires
        }
      }
    }
    puts "copied: $prefix [$net getName] onto [$target getName], $wires wires and $cuts vias"
    if {$wires == 0 || $cuts == 0} {
      stop "partitions: no supply wires copied for [$net getName] of $prefix"
    }
  }
  puts "copied: $prefix $cells cells at [$transform getOrient] ([join [place $transform 0 0] {, }])"
  odb::dbInst_destroy $partition
}

# supply pins of the copies, by the top's own rules
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni {VDD VSS})} {
      incr unconnected
      if {$unconnected <= 5} {
        puts "unconnected: [$inst getName] [[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected > 0} {
  stop "connections: $unconnected supply pins of the flat layout are not on VDD or VSS"
}

# every cell gets its power here, so that the solver takes none from the timer
set total 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $copied $name]} {
    set watts [dict get $block_power [lindex [dict get $copied $name] 0]]
  } elseif {[dict exists $own $name]} {
    set watts [expr {[dict get $own $name] * $own_factor}]
  } else {
    set watts 0.0
  }
  psm::set_inst_power $inst $scene $watts
  set total [expr {$total + $watts}]
}
puts [format "FIGURE %s.ir_flat%s_power_mw %.3f" $level $tag [expr {$total * 1e3}]]
lappend report [format "power: %.3f mW, %s times %.3f mW (the top's own cells %.3f mW and %d partitions of %.3f mW, %s)" \
  [expr {$total * 1e3}] $scale [expr {$total * 1e3 / $scale}] $own_mw [llength $partitions] $partition_mw $basis]
lappend report {*}$feeds

# drop of every cell, split into the partition's own part, which its run alone gives at
# the same cell, and the rest, which the top's grid and the straps it passes through add
set limit [setting IR_FLAT_LIMIT 2.0]
set partition_share [expr {[required IR_SHARE_PARTITION] * $scale}]
set top_share [expr {[required IR_SHARE_TOP] * $scale}]
foreach net {VDD VSS} {
  set file [file join $output ${run}_$net.csv]
  if {[catch {check_power_grid -net $net} connected] || !$connected} {
    stop "grid: $net has shapes or cells that no tap reaches"
  }
  analyze_power_grid -net $net -voltage_file $file
  set worst [dict create top {0.0 {} 0.0} partitions {0.0 {} 0.0}]
  set inner_worst 0.0
  set outer_worst 0.0
  dict for {name drop} [rail_drops $net $file] {
    if {[dict exists $copied $name]} {
      set inner [dict get $block_alone [lindex [dict get $copied $name] 0] $net]
      set region partitions
    } else {
      set inner 0.0
      set region top
    }
    set outer [expr {$drop - $inner}]
    if {$drop > [lindex [dict get $worst $region] 0]} {
      dict set worst $region [list $drop $name $inner]
    }
    set inner_worst [expr {max($inner_worst, $inner)}]
    set outer_worst [expr {max($outer_worst, $outer)}]
  }
  set drop [tcl::mathfunc::max [lindex [dict get $worst top] 0] [lindex [dict get $worst partitions] 0]]
  puts [format "FIGURE %s.ir_flat%s_%s_mv %.3f" $level $tag $net [expr {$drop * 1e3}]]
  puts [format "FIGURE %s.ir_flat%s_%s_pct %.4f" $level $tag $net [percent $drop]]
  puts [format "FIGURE %s.ir_flat%s_%s_partition_pct %.4f" $level $tag $net [percent $inner_worst]]
  puts [format "FIGURE %s.ir_flat%s_%s_top_pct %.4f" $level $tag $net [percent $outer_worst]]
  lassign [dict get $worst top] top_drop top_name
  lassign [dict get $worst partitions] block_drop block_name block_inner
  set worst_name [expr {$top_drop >= $block_drop ? $top_name : $block_name}]
  set where $worst_name
  set worst_inst [$block findInst $worst_name]
  if {$worst_inst ne "NULL"} {
    set box [$worst_inst getBBox]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    append where [format " at (%.2f, %.2f) um" \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
  lappend report [format "drop %s: %.3f mV, %.4f%%, limit %.3f%%, worst instance %s" \
    $net [expr {$drop * 1e3}] [percent $drop] $limit $where]
  lappend report [format "split %s: at most %.4f%% in the partition's own grid, at most %.4f%% added by the top's" \
    $net [percent $inner_worst] [percent $outer_worst]]
  puts [format "drop: %s worst in the top's own cells %.4f%% at %s" $net [percent $top_drop] $top_name]
  puts [format "drop: %s worst in the partitions %.4f%% at %s, %.4f%% of it in the partition's own grid" \
    $net [percent $block_drop] $block_name [percent $block_inner]]
  puts [format "drop: %s partition's own part at most %.4f%% (share %.3f%%), the rest at most %.4f%% (share %.3f%%)" \
    $net [percent $inner_worst] $partition_share [percent $outer_worst] $top_share]
  if {[percent $drop] > $limit} {
    miss [format "ir: %s drops %.4f%% flat in %s at %s times the power, limit %.3f%%" $net [percent $drop] $mode $scale $limit]
  }
}

foreach text $misses {
  lappend report "miss: $text"
}
lappend report [expr {[llength $misses] > 0 ? "result: failed" : "result: passed"}]
write_report $report

if {[llength $misses] > 0} {
  puts "check_ir_flat: $level in $mode FAILED with [llength $misses] misses"
  exit 1
}
puts [format "check_ir_flat: %s in %s passed, limit %.3f%% at %s times the power" $level $mode $limit $scale]
