# clock arrival at every register and memory clock pin by group, at each corner, and the
# cells that hold repair added; a sink's group is the gate of CLOCK_GROUP_GATES that its
# clock passes, and a hardened block's clock pin stands for its own sinks, whose arrivals
# from its pin are read from its report
set name [expr {[info exists ::clock_report_name] ? $::clock_report_name : "cts"}]
set block [ord::get_db_block]
set group_gates [expr {[info exists ::env(CLOCK_GROUP_GATES)] ? $::env(CLOCK_GROUP_GATES) : {}}]

proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# the group gate that the clock of a pin passes, through buffers, inverters, muxes and
# other clock gates, or clk where it reaches a clock port first
proc clock_group {iterm group_gates} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return clk
  }
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL"} {
    return clk
  }
  set inst [$driver getInst]
  foreach pattern $group_gates {
    if {[string match $pattern [$inst getName]]} {
      return [$inst getName]
    }
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set pin [get_pins -quiet "[get_name [get_cells [$inst getName]]]/[[$input getMTerm] getName]"]
      if {$pin ne "" && [sta::is_clock $pin]} {
        set group [clock_group $input $group_gates]
        if {$group ne "clk"} {
          return $group
        }
      }
    }
  }
  return clk
}

# arrivals inside hardened blocks, from their own runs
set inner [dict create]
if {[info exists ::env(BLOCK_CLOCK_REPORTS)]} {
  foreach file $::env(BLOCK_CLOCK_REPORTS) {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 5 && [lindex $line 0] eq "sinks"} {
        lassign $line - master scene first last
        dict set inner $master $scene [list $first $last]
      }
    }
    close $channel
  }
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  lappend sinks $pin
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $inner $master]} {
    lappend sinks [get_pins "[get_name [get_cells [$inst getName]]]/clk"]
  }
}

set groups [dict create]
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  set inst [$block findInst [get_full_name $cell]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  dict lappend groups [clock_group $iterm $group_gates] [list $pin [[$inst getMaster] getName]]
}

set spans [dict create]
set report [open $::env(REPORTS_DIR)/$name.clock.rpt w]
puts $report "group sinks corner first mean last spread (ns, from the clock port, midway between early and late)"
set insertion 0.0
foreach scene {slow fast} {
  set means {}
  dict for {group members} $groups {
    set first 1e9
    set last -1e9
    set sum 0.0
    set count 0
    foreach member $members {
      lassign $member pin master
      set arrival [clock_arrival $pin $scene]
      if {$arrival eq ""} {
        continue
      }
      lassign $arrival early late
      set at [expr {($early + $late) / 2}]
      set inner_first 0.0
      set inner_last 0.0
      if {[dict exists $inner $master $scene]} {
        lassign [dict get $inner $master $scene] inner_first inner_last
      }
      set first [expr {min($first, $at + $inner_first)}]
      set last [expr {max($last, $at + $inner_last)}]
      set sum [expr {$sum + $at + ($inner_first + $inner_last) / 2}]
      incr count
      if {$scene eq "slow"} {
        set insertion [expr {max($insertion, $late + $inner_last)}]
      }
    }
    if {$count == 0} {
      continue
    }
    puts $report [format "%s %d %s %.3f %.3f %.3f %.3f" $group $count $scene $first \
      [expr {$sum / $count}] $last [expr {$last - $first}]]
    dict set spans $scene $group [list $first $last]
    if {[dict size $groups] == 1} {
      puts $report [format "sinks %s %s %.3f %.3f" [$block getName] $scene $first $last]
    }
  }
}
puts $report [format "insertion at the slow corner, late: %.3f ns" $insertion]

# groups pulse in the order of CLOCK_GROUP_GATES: how far the last sink of each group
# trails the first sink of the next
foreach scene {slow fast} {
  set order {}
  foreach pattern $group_gates {
    foreach group [lsort -dictionary [dict keys [dict get $spans $scene]]] {
      if {[string match $pattern $group] && $group ni $order} {
        lappend order $group
      }
    }
  }
  foreach earlier [lrange $order 0 end-1] later [lrange $order 1 end] {
    set trail [expr {[lindex [dict get $spans $scene $earlier] 1] - [lindex [dict get $spans $scene $later] 0]}]
    puts $report [format "trail %s %s to %s: %.3f ns" $scene $earlier $later $trail]
  }
}

# hold repair names its buffers and delay cells hold*
set cell_area 0
set hold_area 0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $report [format "hold cells %d, %.0f um2, %.2f %% of %.0f um2 of cells" $hold_count \
  [$block dbuAreaToMicrons $hold_area] [expr {100.0 * $hold_area / $cell_area}] [$block dbuAreaToMicrons $cell_area]]
close $report
