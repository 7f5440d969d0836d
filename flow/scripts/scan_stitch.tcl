# chains by location: the flops are cut into SCAN_CHAINS strips of equal count from west to east,
# and each chain runs north up the west half of its strip and back south down the east half,
# so that it starts and ends near the scan ports on the south edge
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set port_offset [expr {[info exists ::env(SCAN_PORT_OFFSET)] ? $::env(SCAN_PORT_OFFSET) : 0}]
set sync_wrappers [expr {[info exists ::env(SCAN_SYNC_WRAPPERS)] ? $::env(SCAN_SYNC_WRAPPERS) : {}}]
set scan_masters [list $::env(SCAN_CELL) $::env(SCAN_CELL_WITH_QN)]

proc driver_inst {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__q"]
    $q connect $net
  }
  return $net
}

# removes the constant drivers that the netlist left on a scan output, and what fed only them
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_drivers $input
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# units: single flops, or the stages of one synchronizer in order, first stage first
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    lappend flops $inst
  }
}
set groups [dict create]
set singles {}
foreach inst $flops {
  set name [$inst getName]
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  set in_sync 0
  foreach pattern $sync_wrappers {
    if {$wrapper ne "" && [string match $pattern $wrapper]} {
      set in_sync 1
    }
  }
  if {$in_sync} {
    dict lappend groups $wrapper $inst
  } else {
    lappend singles $inst
  }
}

set units {}
foreach inst $singles {
  lassign [$inst getLocation] x y
  lappend units [list $x $y [list $inst]]
}
dict for {wrapper members} $groups {
  set ordered {}
  set rest $members
  while {[llength $rest] > 0} {
    set progress 0
    foreach inst $rest {
      set source [driver_inst [[$inst findITerm D] getNet]]
      if {[lsearch -exact $rest $source] < 0} {
        lappend ordered $inst
        set rest [lsearch -all -inline -not -exact $rest $inst]
        set progress 1
        break
      }
    }
    if {!$progress} {
      utl::error FLW 902 "synchronizer $wrapper has a loop of stages"
    }
  }
  lassign [[lindex $ordered 0] getLocation] x y
  lappend units [list $x $y $ordered]
}

# strips of equal flop count
set units [lsort -integer -index 0 $units]
set total [llength $flops]
set chains {}
set chain {}
set count 0
set index 0
foreach unit $units {
  lappend chain $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= round(($index + 1) * double($total) / $chain_count) && $index < $chain_count - 1} {
    lappend chains $chain
    set chain {}
    incr index
  }
}
lappend chains $chain

# Spare flops for a later fix in metal only, SPARE_FLOPS_PER_CHAIN in the middle of each
# strip, so that the chains stay even. They take the clock and reset of most of the level's
# flops and a tie-low cell on their data input, and are not held, because the clock tree
# step stops on a held register.
set spares_per_chain [expr {[info exists ::env(SPARE_FLOPS_PER_CHAIN)] ? $::env(SPARE_FLOPS_PER_CHAIN) : 0}]
if {$spares_per_chain > 0} {
  foreach pin {CLK RESET_B} {
    set uses [dict create]
    foreach inst $flops {
      dict incr uses [[$inst findITerm $pin] getNet]
    }
    set net_of($pin) [lindex [lsort -stride 2 -index 1 -integer -decreasing $uses] 0]
  }
  puts "spare flops on clock [$net_of(CLK) getName] and reset [$net_of(RESET_B) getName]"
  lassign $::env(SPARE_TIE) tie_cell tie_port
  set db [ord::get_db]
  set spare_master [$db findMaster $::env(SCAN_CELL)]
  set tie_master [$db findMaster $tie_cell]
  for {set c 0} {$c < $chain_count} {incr c} {
    set strip [lindex $chains $c]
    set sum_x 0
    set sum_y 0
    foreach unit $strip {
      set sum_x [expr {$sum_x + [lindex $unit 0]}]
      set sum_y [expr {$sum_y + [lindex $unit 1]}]
    }
    set x [expr {round($sum_x / double([llength $strip]))}]
    set y [expr {round($sum_y / double([llength $strip]))}]
    for {set k 0} {$k < $spares_per_chain} {incr k} {
      set name spare_flop_${c}_$k
      set flop [odb::dbInst_create $block $spare_master $name]
      set tie [odb::dbInst_create $block $tie_master spare_tie_flop_${c}_$k]
      set tie_net [odb::dbNet_create $block spare_tie_flop_${c}_${k}_net]
      [$tie findITerm $tie_port] connect $tie_net
      [$flop findITerm D] connect $tie_net
      [$flop findITerm CLK] connect $net_of(CLK)
      [$flop findITerm RESET_B] connect $net_of(RESET_B)
      foreach inst [list $flop $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      $tie setDoNotTouch 1
      $tie_net setDoNotTouch 1
      lappend strip [list $x $y [list $flop]]
      incr total
    }
    lset chains $c $strip
  }
  global_connect
}

set se_net [port_net $block $::env(SCAN_ENABLE)]
set lengths {}
for {set c 0} {$c < $chain_count} {incr c} {
  set strip [lindex $chains $c]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order {}
  foreach unit [concat $up $down] {
    lappend order {*}[lindex $unit 2]
  }

  set port [expr {$port_offset + $c}]
  set previous [port_net $block "$::env(SCAN_IN)\[$port\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $se_net
    set previous [output_net $block $inst]
  }

  set out [$block findBTerm "$::env(SCAN_OUT)\[$port\]"]
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL"} {
    remove_dead_drivers $old
  }
  $out connect $previous
  lappend lengths [llength $order]
}

puts "scan stitch: $total flops in $chain_count chains, lengths $lengths"
