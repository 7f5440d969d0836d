# each rail fed at its south-west tap alone, as if five of its six taps were left open
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set pins [lsort -command {apply {{a b} {
    set first [lindex [$a getBoxes] 0]
    set second [lindex [$b getBoxes] 0]
    expr {[$first xMin] + [$first yMin] - [$second xMin] - [$second yMin]}
  }}} [[$block findBTerm $name] getBPins]]
  foreach pin [lrange $pins 1 end] {
    odb::dbBPin_destroy $pin
  }
}
