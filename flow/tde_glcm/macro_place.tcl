# test banks along the north edge with their pins facing south, reference banks below them
# facing north, one logic band between the rows and a channel between the banks of each row
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [$block dbuToMicrons [$core xMin]]
set core_lly [$block dbuToMicrons [$core yMin]]
set core_urx [$block dbuToMicrons [$core xMax]]
set core_ury [$block dbuToMicrons [$core yMax]]
set site_width 0.48
set row_height 3.78

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

set banks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match $::env(BANK_MASTER) [$master getName]]} {
    if {[regexp {u_bank_(test|ref)([01])} [$inst getName] -> matrix index]} {
      dict set banks $matrix$index $inst
    }
  }
}
if {[dict size $banks] != 4} {
  utl::error FLW 903 "expected banks test0, test1, ref0 and ref1, found [dict keys $banks]"
}

set master [[dict get $banks test0] getMaster]
set width [$block dbuToMicrons [$master getWidth]]
set height [$block dbuToMicrons [$master getHeight]]

set west $core_llx
set east [snap [expr {$core_urx - $width}] $core_llx $site_width]
set north [snap [expr {$core_ury - $height}] $core_lly $row_height]
set band [expr {$::env(BAND_SHARE) * ($core_ury - $core_lly - 2 * $height)}]
set south [snap [expr {$north - $band - $height}] $core_lly $row_height]

foreach {bank x y orient} [list test0 $west $north R0 test1 $east $north R0 \
                             ref0 $west $south MX ref1 $east $south MX] {
  set inst [dict get $banks $bank]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# keep-outs: hard placement blockages over the halos, so that global placement stays out too
set halo [$block micronsToDbu $::env(MACRO_HALO)]
foreach inst [dict values $banks] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
