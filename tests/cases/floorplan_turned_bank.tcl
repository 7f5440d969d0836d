# a bank turned a quarter and a scan output moved to the north edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_bank_ref1.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}
set pin [lindex [[$block findBTerm {scan_out[3]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer 100000 [expr {$top - $height}] [expr {100000 + $width}] $top
