source [file join [file dirname [info script]] read_layout.tcl]
read_layout

# plain channels: the gaps between neighbouring partitions, over the height that both
# span, are at most CHANNEL_LIMIT wide and hold no cell at all.
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set partition_master [setting PARTITION_MASTER tde_glcm]
set limit [setting CHANNEL_LIMIT 40]
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] < 2} {
  miss "channels: [llength $partitions] instances of $partition_master, no channel to measure"
}

set channels {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set name "[$west getName]-[$east getName]"
  set width [expr {double([$east_box xMin] - [$west_box xMax]) / $dbu}]
  set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
  set top [expr {min([$west_box yMax], [$east_box yMax])}]
  puts [format "FIGURE %s.channel_%s_um %.2f" $level $name $width]
  if {$width <= 0} {
    miss "channels: [$west getName] and [$east getName] overlap"
    continue
  }
  if {$width > $limit} {
    miss [format "channels: %s is %.2f um wide, limit %s um" $name $width $limit]
  }
  if {$top <= $bottom} {
    miss "channels: [$west getName] and [$east getName] do not stand side by side"
    continue
  }
  lappend channels [list $name [$west_box xMax] $bottom [$east_box xMin] $top]
}

# any instance whose outline reaches into a channel, fill included
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel name west bottom east top
    if {[$box xMax] > $west && [$box xMin] < $east && [$box yMax] > $bottom && [$box yMin] < $top} {
      incr intruders
      if {$intruders <= 5} {
        miss [format "channels: %s (%s) stands in %s at (%.1f, %.1f)" [$inst getName] \
          [[$inst getMaster] getName] $name [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      }
    }
  }
}
if {$intruders > 5} {
  miss "channels: [expr {$intruders - 5}] more cells in channels"
}
puts "FIGURE $level.channel_cells $intruders"

if {$misses > 0} {
  puts "check_channels: $level FAILED with $misses misses"
  exit 1
}
puts "check_channels: $level passed, [llength $channels] channels"
