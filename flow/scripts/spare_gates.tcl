# Spare gates for a later fix in metal only: SPARE_CLUSTERS clusters of SPARE_GATES, spread
# over the rows that have room, each with its inputs on a tie-low cell of its own and its
# outputs open. They are held, so that no repair sizes, moves or removes them.
set block [ord::get_db_block]
set db [ord::get_db]
set halo [$block micronsToDbu $::env(MACRO_HALO)]
set step [$block micronsToDbu 20]

# free places, on rows and clear of the macros and their halos
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set places {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  for {set x [expr {[$box xMin] + $step}]} {$x < [$box xMax] - $step} {incr x $step} {
    set free 1
    foreach area $blocked {
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend places [list $x $y]
    }
  }
}
if {[llength $places] < $::env(SPARE_CLUSTERS)} {
  utl::error FLW 920 "spare gates: [llength $places] free places for $::env(SPARE_CLUSTERS) clusters"
}

# cluster sites spread out: the first nearest the core's centre, each next farthest from those taken
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set distance {}
foreach place $places {
  lassign $place x y
  lappend distance [expr {-hypot($x - $centre_x, $y - $centre_y)}]
}
set sites {}
for {set cluster 0} {$cluster < $::env(SPARE_CLUSTERS)} {incr cluster} {
  set best 0
  for {set i 1} {$i < [llength $places]} {incr i} {
    if {[lindex $distance $i] > [lindex $distance $best]} {
      set best $i
    }
  }
  set taken [lindex $places $best]
  lappend sites $taken
  lassign $taken tx ty
  for {set i 0} {$i < [llength $places]} {incr i} {
    lassign [lindex $places $i] x y
    set gap [expr {hypot($x - $tx, $y - $ty)}]
    if {$cluster == 0 || $gap < [lindex $distance $i]} {
      lset distance $i $gap
    }
  }
}

# the cells of each cluster side by side in one row
lassign $::env(SPARE_TIE) tie_cell tie_port
set tie_master [$db findMaster $tie_cell]
set count 0
set cluster 0
foreach site $sites {
  lassign $site x y
  set tie [odb::dbInst_create $block $tie_master spare_tie_$cluster]
  set tie_net [odb::dbNet_create $block spare_tie_${cluster}_net]
  [$tie findITerm $tie_port] connect $tie_net
  set cells [list $tie]
  set index 0
  foreach cell $::env(SPARE_GATES) {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 921 "spare gates: no cell $cell"
    }
    set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
    incr index
    incr count
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
  }
  $tie_net setDoNotTouch 1
  incr cluster
}
global_connect
puts "spare gates: $count in $cluster clusters, with $cluster tie cells"
