source [file join [file dirname [info script]] read_layout.tcl]
read_layout

# cells that hold repair added, by the name that the repair gives them or by their delay
# cell master, over the standard cells of this level; fill and antenna cells and macros,
# hardened blocks included, count in neither.
set block [ord::get_db_block]
set level [$block getName]
set limit [setting HOLD_AREA_LIMIT 10]
set names [setting HOLD_NAMES "hold*"]
set masters [setting HOLD_MASTERS "sg13g2_dlygate*"]

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[matches $names [$inst getName]] || [matches $masters [$master getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr by_master [$master getName]
  }
}
if {$cell_area == 0} {
  puts "MISS no standard cells in [setting CHECK_DEF]"
  exit 1
}

dict for {master count} $by_master {
  puts [format "%-24s %6d" $master $count]
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "FIGURE %s.hold_cells %d" $level $hold_count]
puts [format "FIGURE %s.hold_area_um2 %.0f" $level $hold_area]
puts [format "FIGURE %s.cell_area_um2 %.0f" $level $cell_area]
puts [format "FIGURE %s.hold_area_pct %.2f" $level $share]
if {$share >= $limit} {
  puts [format "MISS hold: %d cells take %.2f%% of the cell area, limit %s%%" $hold_count $share $limit]
  puts "check_hold_buffers: $level FAILED"
  exit 1
}
puts "check_hold_buffers: $level passed"
