# the settings come from the level's config.mk, which the flow exports
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set design [$block getName]
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}

# a section passes when it added no miss since the last pass line
set section_misses 0
proc pass {text} {
  global misses section_misses
  if {$misses == $section_misses} {
    puts "ok   $text"
  }
  set section_misses $misses
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# routing layers: the specification's top signal layer for each level
set expected_layer [dict get {tde_glcm Metal5 tde_top TopMetal1} $design]
if {[setting MAX_ROUTING_LAYER] ne $expected_layer} {
  miss "routing: MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], the level routes up to $expected_layer"
}
set top_level [[[$block getTech] findLayer $expected_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        miss "routing: pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
pass "routing: signals up to $expected_layer"

# utilization: cells and macros over the core
# The top's core is the band alone, so a partition beside it counts only where it overlaps.
set core [$block getCoreArea]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {![$master isFiller]} {
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} {
      set cell_area [expr {$cell_area + double($dx) * $dy}]
    }
  }
}
set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]
set target [setting PARTITION_UTILIZATION]
if {$target ne ""} {
  set tolerance [setting UTILIZATION_TOLERANCE 3]
  if {abs($utilization - $target) > $tolerance} {
    miss [format "utilization %.1f%%, target %s%% within %s points" $utilization $target $tolerance]
  }
  pass [format "utilization %.1f%% (target %s%%)" $utilization $target]
} else {
  puts [format "     utilization %.1f%%" $utilization]
}

# partition shape: height over width near the target aspect
set aspect [setting PARTITION_ASPECT]
if {$aspect ne ""} {
  set outline [$block getDieArea]
  set ratio [expr {double([$outline dy]) / [$outline dx]}]
  set tolerance [setting ASPECT_TOLERANCE 0.1]
  if {abs($ratio - $aspect) > $tolerance} {
    miss [format "aspect: %.2f, target %s within %s" $ratio $aspect $tolerance]
  }
  pass [format "aspect: %.2f (target %s)" $ratio $aspect]
}

# keep-outs: no row, and once the cells sit on rows no cell, within the halo of a macro;
# global placement leaves cells between rows, which the legalizer then keeps out
set halo [$block micronsToDbu [setting MACRO_HALO 0]]
proc in_halo {box macro halo} {
  set keepout [$macro getBBox]
  return [expr {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
                && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo}]
}
set rows [dict create]
set rows_in 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  foreach macro $macros {
    if {[in_halo $box $macro $halo]} {
      incr rows_in
      if {$rows_in <= 5} {
        miss "keep-out: row [$row getName] within [setting MACRO_HALO] um of [$macro getName]"
      }
    }
  }
}
if {$rows_in > 5} {
  miss "keep-out: [expr {$rows_in - 5}] more rows inside macro halos"
}
set intruders 0
set between 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set on_row 0
  if {[dict exists $rows [$box yMin]]} {
    foreach span [dict get $rows [$box yMin]] {
      if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
        set on_row 1
      }
    }
  }
  if {!$on_row} {
    incr between
    continue
  }
  foreach macro $macros {
    if {[in_halo $box $macro $halo]} {
      incr intruders
      if {$intruders <= 5} {
        miss "keep-out: [$inst getName] within [setting MACRO_HALO] um of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  miss "keep-out: [expr {$intruders - 5}] more cells inside macro halos"
}
pass "keep-out: no row or legal cell within [setting MACRO_HALO] um of a macro ($between cells not yet on rows)"

# macro orientation: R0 or MX, never turned; each pattern with its own orientation
foreach macro $macros {
  set orient [$macro getOrient]
  if {$orient ni {R0 MX}} {
    miss "orientation: [$macro getName] is $orient"
  }
  foreach {pattern wanted} [setting MACRO_ORIENT] {
    if {[string match $pattern [$macro getName]] && $orient ne $wanted} {
      miss "orientation: [$macro getName] is $orient, its pins want $wanted"
    }
  }
}
# rows: every macro of the first pattern lies north of every macro of the second
foreach {north south} [setting MACRO_ROWS] {
  foreach upper $macros {
    foreach lower $macros {
      if {[string match $north [$upper getName]] && [string match $south [$lower getName]]
          && [[$upper getBBox] yMin] < [[$lower getBBox] yMax]} {
        miss "rows: [$upper getName] is not north of [$lower getName]"
      }
    }
  }
}
pass "orientation: [llength $macros] macros checked"

# pin sides: the first pattern that a port matches gives its edge
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} [setting PIN_SIDES] {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set box [$bterm getBBox]
  set edge ""
  if {[$box yMin] == [$die yMin]} {
    set edge bottom
  } elseif {[$box yMax] == [$die yMax]} {
    set edge top
  } elseif {[$box xMin] == [$die xMin]} {
    set edge left
  } elseif {[$box xMax] == [$die xMax]} {
    set edge right
  }
  if {$wanted eq ""} {
    miss "pins: $name has no side in PIN_SIDES"
  } elseif {$edge ne $wanted} {
    miss "pins: $name on the [expr {$edge eq "" ? "inside" : $edge}] edge, wanted $wanted"
  }
}
pass "pins: every port on its edge"

# scan chains, traced from each scan input through buffers to the next scan data pin
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found $iterm
    } elseif {[[$inst getMaster] isBlock]} {
      if {[string match "[setting SCAN_IN scan_in]\\\[*" $pin]} {
        lappend found $iterm
      }
    } elseif {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_loads $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "[setting SCAN_OUT scan_out]\\\[*" [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc first_stage {inst} {
  set name [$inst getName]
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  set in_sync 0
  foreach pattern [setting SCAN_SYNC_WRAPPERS] {
    if {$wrapper ne "" && [string match $pattern $wrapper]} {
      set in_sync 1
    }
  }
  if {!$in_sync} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "$wrapper.*" [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}

set scan_in [setting SCAN_IN scan_in]
set scan_out [setting SCAN_OUT scan_out]
set offset [setting SCAN_PORT_OFFSET 0]
set chain_count [setting SCAN_CHAINS]
set lengths {}
set chained [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$offset + $chain}]
  set bterm [$block findBTerm "$scan_in\[$port\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss "scan: no $scan_in\[$port\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      miss "scan: chain $chain splits or stops after $length flops ([llength $loads] loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match "*dbBTerm*" $load]} {
      if {[$load getName] ne "$scan_out\[$port\]"} {
        miss "scan: chain $chain ends on [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      miss "scan: chain $chain runs into [$inst getName]"
      break
    }
    if {[dict exists $chained [$inst getName]]} {
      miss "scan: chain $chain loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$last ne "" && [first_stage $last]} {
    miss "scan: chain $chain ends on the synchronizer first stage [$last getName]"
  }
  lappend lengths $length
}

# every scan flop of this level is on a chain, and no excluded register is
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set excluded 0
  foreach pattern [setting SCAN_EXCLUDE] {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded && [dict exists $chained $name]} {
    miss "scan: $name belongs to no shift group but is on chain [dict get $chained $name]"
  }
  if {!$excluded && [regexp {^sg13g2_s?dfrbpq?_[0-9]$} $master] && ![dict exists $chained $name]} {
    incr loose
    if {$loose <= 5} {
      miss "scan: $name is on no chain"
    }
    if {![string match sg13g2_sdf* $master]} {
      miss "scan: $name is not a scan flop ($master)"
    }
  }
}

if {$loose > 5} {
  miss "scan: [expr {$loose - 5}] more flops on no chain"
}

# partitions: their chains pass through the top's ports, eight a partition
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "tde_glcm"} {
    continue
  }
  regexp {(\d+)$} [$macro getName] -> index
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [expr {$chain_count * ($index + 1) + $chain}]
    set inner [$macro findITerm "$scan_in\[$chain\]"]
    set loads [chain_loads [[$block findBTerm "$scan_in\[$port\]"] getNet]]
    if {[llength $loads] != 1 || [lindex $loads 0] ne $inner} {
      miss "scan: $scan_in\[$port\] does not reach [$macro getName]/$scan_in\[$chain\]"
    }
    set loads [chain_loads [[$macro findITerm "$scan_out\[$chain\]"] getNet]]
    if {[llength $loads] != 1 || [[lindex $loads 0] getName] ne "$scan_out\[$port\]"} {
      miss "scan: [$macro getName]/$scan_out\[$chain\] does not reach $scan_out\[$port\]"
    }
  }
}

# balance over every chain of the design, with the partition's when its lengths are given
set all [concat $lengths [setting OTHER_CHAIN_LENGTHS]]
if {[llength $lengths] == $chain_count && [llength $all] > 0} {
  set longest [tcl::mathfunc::max {*}$all]
  set shortest [tcl::mathfunc::min {*}$all]
  set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 0}]
  if {$spread > 5.0} {
    miss [format "scan: lengths %d to %d differ by %.1f%%, more than 5%%" $shortest $longest $spread]
  } else {
    pass [format "scan: %d chains, %d to %d flops (%.1f%%)" [llength $all] $shortest $longest $spread]
  }
}
puts "chain lengths: $lengths"

if {$misses > 0} {
  puts "check_floorplan: $design FAILED with $misses misses"
  exit 1
}
puts "check_floorplan: $design passed"
