source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] ir_common.tcl]
clear_report

set mode [setting IR_MODE shift]
if {$mode eq "func" && [setting IR_POWER_MW] eq ""} {
  puts "MISS power: no functional power given (IR_POWER_MW)"
  exit 2
}
read_layout

set block [ord::get_db_block]
set level [$block getName]
set scale [setting IR_SCALE 1.25]
set share [required IR_SHARE]
set supply [setting IR_SUPPLY 1.2]
set limit [expr {$share * $scale}]
set scene [sta::cmd_scene]
set misses {}

proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}

# functional: the timer's default activity, scaled below to the given power
if {$mode eq "shift"} {
  set toggle [setting SHIFT_TOGGLE 0.5]
  shift_activity $toggle
}

# hardened blocks draw their own run's power in this mode
set block_power [dict create]
if {[setting BLOCK_POWER] ne ""} {
  foreach file [need BLOCK_POWER] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 3 && [lindex $line 1] eq $mode} {
        dict set block_power [lindex $line 0] [lindex $line 2]
      }
    }
    close $channel
  }
}

# each instance's power from the timer, and each partition copy's from its own run
set powers [dict create]
set own 0.0
set blocks 0.0
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  if {[dict exists $block_power $master]} {
    set watts [dict get $block_power $master]
    set blocks [expr {$blocks + $watts}]
  } else {
    set watts [lindex [sta::instance_power $inst $scene] 3]
    set own [expr {$own + $watts}]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] && $watts == 0.0} {
      miss "power: no power for the macro [get_full_name $inst] ($master)"
    }
  }
  dict set powers $inst $watts
}

# the functional power is the given one, sign-off's figure for the level, which counts
# each partition copy with its own run's power; the rest is spread over this level's
# cells as the default activity spreads it.
set factor $scale
if {$mode eq "func"} {
  set given_mw [setting IR_POWER_MW]
  set given [expr {$given_mw * 1e-3 - $blocks}]
  if {$given <= 0} {
    puts [format "MISS power: %.3f mW given for %s, less than its partitions' %.3f mW" \
      $given_mw $level [expr {$blocks * 1e3}]]
    exit 2
  }
  set factor [expr {$scale * $given / $own}]
  puts [format "functional power: %.3f mW of own cells given, %.3f mW at the default activity" \
    [expr {$given * 1e3}] [expr {$own * 1e3}]]
  set own $given
}
puts [format "FIGURE %s.power_%s_mw %.3f" $level $mode [expr {($own + $blocks) * 1e3}]]
set report [list "level: $level" "mode: $mode" "run: the level alone, fed at its own supply pins" \
  "layout: [setting CHECK_DEF]" "corner: [setting CHECK_CORNER typ] at $supply V"]
if {$mode eq "shift"} {
  set basis "the timer's power with scan data toggling in [format %g [expr {$toggle * 100}]]% of each group's shift cycles"
} else {
  set basis [format "the functional figure given, %.3f mW" $given_mw]
}
if {$blocks > 0} {
  append basis [format ", of which %.3f mW from the partitions' own runs" [expr {$blocks * 1e3}]]
}
lappend report [format "power: %.3f mW, %s times %.3f mW (%s)" \
  [expr {($own + $blocks) * $scale * 1e3}] $scale [expr {($own + $blocks) * 1e3}] $basis]
if {[setting POWER_SUMMARY] ne ""} {
  set channel [open [setting POWER_SUMMARY] w]
  puts $channel [list $level $mode $own]
  close $channel
}

dict for {inst watts} $powers {
  set master [get_property $inst ref_name]
  set watts [expr {[dict exists $block_power $master] ? $watts * $scale : $watts * $factor}]
  psm::set_inst_power [sta::sta_to_db_inst $inst] $scene $watts
}

# each rail is fed at its pins: the top's taps on TopMetal2, or the partition's TopMetal1
# straps. The drop is that of the rail, below the supply or above ground.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    puts "MISS sources: $net has no pins to feed it"
    exit 1
  }
  set layers {}
  set count 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      incr count
    }
  }
  puts "sources: $net at $count pin shapes on [lsort -unique $layers]"
  lappend report "feed $net: [feed_points $block $net]"
  if {[setting IR_TAPS] ne "" && $count != [setting IR_TAPS]} {
    miss "sources: $net has $count pin shapes, [setting IR_TAPS] taps wanted"
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set file [file join [setting CHECK_OUT .] ir_${mode}_$net.csv]
  analyze_power_grid -net $net -voltage_file $file
  set channel [open $file]
  gets $channel
  set worst 0.0
  set where ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s at (%.2f, %.2f)" $inst $x $y]
    }
  }
  close $channel
  set percent [expr {100.0 * $worst / $supply}]
  puts [format "FIGURE %s.ir_%s_%s_mv %.3f" $level $mode $net [expr {$worst * 1e3}]]
  puts [format "FIGURE %s.ir_%s_%s_pct %.4f" $level $mode $net $percent]
  puts [format "%s: worst drop %.3f mV (%.4f%%) at %s" $net [expr {$worst * 1e3}] $percent $where]
  lappend report [format "drop %s: %.3f mV, %.4f%%, limit %.3f%%, worst instance %s um" \
    $net [expr {$worst * 1e3}] $percent $limit $where]
  if {$percent > $limit} {
    miss [format "ir: %s drops %.4f%% in %s at %s times the power, limit %.3f%%" $net $percent $mode $scale $limit]
  }
}

foreach text $misses {
  lappend report "miss: $text"
}
lappend report [expr {[llength $misses] > 0 ? "result: failed" : "result: passed"}]
write_report $report

if {[llength $misses] > 0} {
  puts "check_ir_shift: $level in $mode FAILED with [llength $misses] misses"
  exit 1
}
puts [format "check_ir_shift: %s in %s passed, limit %.3f%% (%s%% at the workload's power, times %s)" \
  $level $mode $limit $share $scale]
