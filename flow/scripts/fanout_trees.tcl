# Planned trees on the places of global placement: the reset and scan enable pins of the
# registers, and the tie cells of the memories' strap pins. Loads are taken in a serpentine
# order over strips as tall as a group is wide and cut into groups of TREE_FANOUT, the fanout
# limit of the cell library, so that each group is compact. A tie cell serves one group. A
# reset or scan enable gets a buffer at each group's centre, level by level, until the driver
# sees TREE_FANOUT register pins or fewer, and its other loads stay on the driver for timing
# repair to serve.
set block [ord::get_db_block]
set db [ord::get_db]
set fanout $::env(TREE_FANOUT)

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc serpentine_groups {iterms size} {
  set places {}
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach iterm $iterms {
    lassign [pin_place $iterm] x y
    lappend places [list $x $y $iterm]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set area [expr {max(1.0, double($x1 - $x0)) * max(1.0, double($y1 - $y0))}]
  set strip [expr {max(1.0, sqrt($area * $size / [llength $iterms]))}]
  set keyed {}
  foreach place $places {
    lassign $place x y iterm
    set row [expr {int(($y - $y0) / $strip)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $x $y $iterm]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set groups {}
  for {set i 0} {$i < [llength $keyed]} {incr i $size} {
    lappend groups [lrange $keyed $i [expr {$i + $size - 1}]]
  }
  return $groups
}

proc group_centre {group} {
  set sx 0.0
  set sy 0.0
  foreach entry $group {
    set sx [expr {$sx + [lindex $entry 2]}]
    set sy [expr {$sy + [lindex $entry 3]}]
  }
  return [list [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]]
}

proc place_new {inst place} {
  lassign $place x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# nets to plan
set tie_nets {}
set wide_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
    continue
  }
  set driver NULL
  set loads {}
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[[$iterm getMTerm] getName] in {CLK GATE}} {
        set clocked 1
      }
    }
  }
  if {$driver eq "NULL" || $clocked} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[string match sg13g2_tie* [$master getName]]} {
    if {[llength $loads] > $fanout || [llength [$net getBTerms]] > 0} {
      lappend tie_nets [list $net $driver $loads]
    }
  } elseif {[llength $loads] > $fanout && [llength [$net getBTerms]] == 0} {
    set register_loads {}
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] in $::env(TREE_PINS)} {
        lappend register_loads $iterm
      }
    }
    if {[llength $register_loads] >= $::env(TREE_MIN_LOADS)} {
      lappend wide_nets [list $net $driver $register_loads]
    }
  }
}

# Tie cells: one at each output port, since the level above sees the port's driver, and one
# for each group of loads inside.
set ties 0
foreach entry $tie_nets {
  lassign $entry net driver loads
  set tie [$driver getInst]
  set master [$tie getMaster]
  set tie_pin [[$driver getMTerm] getName]
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    # the net keeps the inner loads under a name of its own, and each port gets a net of its name
    $net rename "[regsub -all {[^A-Za-z0-9_]} [$net getName] _]_loads"
  }
  foreach bterm $bterms {
    set name "tie_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
    set new [odb::dbInst_create $block $master $name]
    $bterm disconnect
    set new_net [odb::dbNet_create $block [$bterm getName]]
    [$new findITerm $tie_pin] connect $new_net
    $bterm connect $new_net
    set box [$bterm getBBox]
    place_new $new [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    $new setDoNotTouch 1
    $new_net setDoNotTouch 1
    incr ties
  }
  if {[llength $loads] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr ties -1
    continue
  }
  set index 0
  foreach group [serpentine_groups $loads $fanout] {
    set centre [group_centre $group]
    if {$index == 0} {
      place_new $tie $centre
    } else {
      set name "tie_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]_$index"
      set new [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      [$new findITerm $tie_pin] connect $new_net
      foreach load $group {
        set iterm [lindex $load 4]
        $iterm disconnect
        $iterm connect $new_net
      }
      place_new $new $centre
      $new setDoNotTouch 1
      $new_net setDoNotTouch 1
      incr ties
    }
    incr index
  }
  # held, since design-rule repair gives each memory pin a tie cell of its own again
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
}
puts "fanout trees: $ties tie cells added on [llength $tie_nets] tie nets"

# buffer trees
set leaf_master [$db findMaster $::env(TREE_LEAF_CELL)]
set branch_master [$db findMaster $::env(TREE_BRANCH_CELL)]
foreach entry $wide_nets {
  lassign $entry net driver loads
  set base "tree_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]"
  set level 0
  set buffers 0
  while {[llength $loads] > $fanout} {
    set master [expr {$level == 0 ? $leaf_master : $branch_master}]
    set next {}
    set index 0
    foreach group [serpentine_groups $loads $fanout] {
      set name ${base}_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      foreach load $group {
        set iterm [lindex $load 4]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      place_new $buffer [group_centre $group]
      lappend next [$buffer findITerm A]
      incr index
      incr buffers
    }
    set loads $next
    incr level
  }
  puts "fanout trees: [$net getName] gets $buffers buffers in $level levels"
}
global_connect
