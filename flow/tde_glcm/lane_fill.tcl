# TopMetal2 fill in the lanes between the top's straps. The top draws a strap of each net
# every GRID_PITCH, TOP_STRAP_WIDTH wide, for VDD over the partition's VDD pin that ends 10 um
# inside its west edge, and for VSS half a pitch further. The top's grid gives the stripe an
# offset of 10 um less half a strap from that edge, which the grid generator takes as the
# strap's centre, so the straps are centred 10 - TOP_STRAP_WIDTH / 2 um inside the edge. Each
# piece keeps 3.1 um from the straps and from the next piece (TM2Fil.c and TM2Fil.b at 3 um),
# and is at most 10 um long (TM2Fil.a1).
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set die_llx [$block dbuToMicrons [$die xMin]]
set die_lly [$block dbuToMicrons [$die yMin]]
set die_urx [$block dbuToMicrons [$die xMax]]
set die_ury [$block dbuToMicrons [$die yMax]]
set step [expr {$::env(GRID_PITCH) / 2.0}]
set clearance 3.1
set width [expr {$step - $::env(TOP_STRAP_WIDTH) - 2 * $clearance}]
set length 9.8
if {$width < 5.0} {
  utl::error FLW 930 "lanes of [expr {$step - $::env(TOP_STRAP_WIDTH)}] um leave fill $width um wide, under the least 5 um"
}

set pieces 0
set area 0.0
set strap_centre [expr {10.0 - $::env(TOP_STRAP_WIDTH) / 2.0}]
for {set centre [expr {$die_llx + $strap_centre + $step / 2}]} {$centre + $width / 2 <= $die_urx - $clearance} \
    {set centre [expr {$centre + $step}]} {
  set x1 [$block micronsToDbu [expr {$centre - $width / 2}]]
  set x2 [$block micronsToDbu [expr {$centre + $width / 2}]]
  for {set y [expr {$die_lly + $clearance}]} {$y + $length <= $die_ury - $clearance} \
      {set y [expr {$y + $length + $clearance}]} {
    odb::dbFill_create $block 0 0 $layer $x1 [$block micronsToDbu $y] $x2 [$block micronsToDbu [expr {$y + $length}]]
    incr pieces
    set area [expr {$area + $width * $length}]
  }
}
puts "lane fill: $pieces pieces on TopMetal2, [format %.1f [expr {100.0 * $area / (($die_urx - $die_llx) * ($die_ury - $die_lly))}]]% of the die"
