# the grid is built: TopMetal1 and TopMetal2 take their own directions back
set tech [ord::get_db_tech]
set topmetal2 [$tech findLayer TopMetal2]
[$tech findLayer TopMetal1] setDirection VERTICAL
$topmetal2 setDirection HORIZONTAL

set block [ord::get_db_block]

# supply taps: three a rail on each of the north and south edges, each where a strap of its
# net meets the edge, near a sixth, a half and five sixths of the die's width
set die [$block getDieArea]
set tap_length [$block micronsToDbu 10.0]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach share {0.1667 0.5 0.8333} {
    set target [expr {[$die xMin] + $share * [$die dx]}]
    set best {}
    foreach strap $straps {
      set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $target)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$strap]
      }
    }
    lassign $best distance west east
    foreach {low high} [list [$die yMin] [expr {[$die yMin] + $tap_length}] [expr {[$die yMax] - $tap_length}] [$die yMax]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $topmetal2 $west $low $east $high
      $pin setPlacementStatus FIRM
    }
  }
}
