# clk trunk: from the pin at the northeast corner down the east margin, which has no
# rows, to a buffer at the band's northeast corner, then west along the band's north
# edge to the hub, one buffer every CLOCK_TRUNK_STEP, and a last one at the hub's gates
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_urx [$block dbuToMicrons [$core xMax]]
set row_height 3.78
set band_top [expr {$::env(EDGE_MARGIN) + $::env(BAND_HEIGHT)}]
set trunk_y [expr {$band_top - 3 * $row_height}]

set hub_x 0.0
set hub_y 0.0
set gates 0
foreach inst [$block getInsts] {
  if {[string match $::env(CLOCK_HUB_GATES) [$inst getName]]} {
    lassign [$inst getLocation] x y
    set hub_x [expr {$hub_x + [$block dbuToMicrons $x]}]
    set hub_y [expr {$hub_y + [$block dbuToMicrons $y]}]
    incr gates
  }
}
if {$gates == 0} {
  utl::error FLW 906 "no clock gate matches $::env(CLOCK_HUB_GATES)"
}
set hub_x [expr {$hub_x / $gates}]
set hub_y [expr {$hub_y / $gates}]

set places [list [list [expr {$core_urx - 10.0}] $trunk_y]]
set x [expr {$core_urx - 10.0 - $::env(CLOCK_TRUNK_STEP)}]
while {$x > $hub_x + $::env(CLOCK_TRUNK_STEP) / 2} {
  lappend places [list $x $trunk_y]
  set x [expr {$x - $::env(CLOCK_TRUNK_STEP)}]
}
lappend places [list $hub_x $trunk_y] [list $hub_x $hub_y]

set net [[$block findBTerm clk] getNet]
set trunk {}
set index 0
foreach place $places {
  set name clk_trunk_$index
  set cell [insert_buffer -net [$net getName] -buffer_cell $::env(CLOCK_TRUNK_CELL) -location $place \
    -buffer_name $name -net_name $name]
  set inst [$block findInst [get_full_name $cell]]
  lappend trunk $inst
  set net [[$inst findITerm X] getNet]
  incr index
}

# The tree step keeps the trunk, builds the hub's tree below it and balances the groups
# behind the hub's gates against each other, the partitions by their views' clock latency.
set_dont_touch [lmap inst $trunk {get_cells [$inst getName]}]
puts [format "clock trunk: %d buffers from (%.0f, %.0f) to the hub at (%.0f, %.0f)" [llength $trunk] \
  {*}[lindex $places 0] $hub_x $hub_y]
