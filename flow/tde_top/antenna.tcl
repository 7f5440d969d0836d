# The partitions' abstracts show neither the gates behind their inputs nor the drivers
# behind their outputs, so no antenna check at this level sees those nets whole. A diode
# goes beside the driver of each partition input and beside each gate that a partition
# output drives, before the nets are routed. Clock nets are left to the partition's own
# pin diodes, so that the balanced tree keeps its loads, and the held nets of shared tie
# cells keep theirs, at the fanout limit.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set count 0

proc add_diode {block diode net inst count} {
  lassign [$inst getLocation] x y
  regsub -all {[^A-Za-z0-9_]+} "partition_diode_${count}_[$net getName]" _ name
  set cell [odb::dbInst_create $block $diode $name]
  [$cell findITerm A] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $::env(PARTITION_MASTER)} {
    continue
  }
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
      continue
    }
    if {[sta::is_clock [get_pins [get_full_name [get_cells [$partition getName]]]/[[$pin getMTerm] getName]]]} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {([$pin isInputSignal] && [$other isOutputSignal]) || ([$pin isOutputSignal] && [$other isInputSignal])} {
        add_diode $block $diode $net $inst $count
        incr count
      }
    }
  }
}
puts "partition pin diodes: $count"
global_connect
detailed_placement
check_placement -verbose
