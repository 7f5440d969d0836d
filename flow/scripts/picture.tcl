foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the straps and their pins would hide the cells: take them off this copy
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
save_image -width 1600 $::env(IMAGE)
