# The top joins each input through wires that this level's antenna check never sees, and
# the abstract gives the top no gate area behind the pin. A diode on every input net, next
# to its pin, keeps the gates inside safe whatever the top adds.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set core_lly [[$block getCoreArea] yMin]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set box [$bterm getBBox]
  regsub -all {[^A-Za-z0-9_]+} "pin_diode_[$bterm getName]" _ name
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $core_lly
  $inst setPlacementStatus PLACED
  incr count
}
puts "pin diodes: $count"
global_connect
detailed_placement
check_placement -verbose
