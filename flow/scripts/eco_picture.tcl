foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# the wires of the nets that the ECO routed, and no other, over the band
set routed {}
set changes [open $::env(ECO_CHANGES)]
foreach line [split [read $changes] \n] {
  if {[lindex $line 0] eq "rerouted"} {
    lappend routed [lindex $line 1]
  }
}
close $changes
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  } elseif {[$net getName] ni $routed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
save_image -area $::env(AREA) -width 1600 $::env(IMAGE)
