# core sized from the netlist: cells as they will be after the scan swap, plus the banks
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $::env(SCAN_CELL)]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]

set cell_area 0
set macro_area 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^sg13g2_dfrbpq?_[0-9]$} [$master getName]]} {
    incr flops
    set area $scan_area
  }
  set cell_area [expr {$cell_area + $area}]
}
set cell_area [$block dbuAreaToMicrons $cell_area]
set macro_area [$block dbuAreaToMicrons $macro_area]

# spare cells, counted apart: gate clusters with a tie cell each, and flops with theirs
set tie_master [$db findMaster [lindex $::env(SPARE_TIE) 0]]
set tie_area [expr {[$tie_master getWidth] * [$tie_master getHeight]}]
set cluster_area $tie_area
foreach cell $::env(SPARE_GATES) {
  set master [$db findMaster $cell]
  set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight]}]
}
set spare_area [$block dbuAreaToMicrons [expr {$::env(SPARE_CLUSTERS) * $cluster_area \
  + $::env(SCAN_CHAINS) * $::env(SPARE_FLOPS_PER_CHAIN) * ($scan_area + $tie_area)}]]

# utilization counts after global placement, which adds port buffers, the reset and scan
# enable trees and the shared tie cells
set placed_area [expr {$cell_area * $::env(PLACE_GROWTH) + $spare_area}]
set core_area [expr {($placed_area + $macro_area) / ($::env(PARTITION_UTILIZATION) / 100.0)}]
set margin $::env(CORE_MARGIN)
set pitch $::env(GRID_PITCH)
set row_height 3.78

# width on the supply strap pitch, so that every partition lines up with the top's straps
set width [expr {sqrt($core_area / $::env(PARTITION_ASPECT)) + 2 * $margin}]
set width [expr {round($width / $pitch) * $pitch}]
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "partition %.0f x %.0f um: %d flops, cells %.0f um2, spares %.0f um2, macros %.0f um2" \
  $width $height $flops $cell_area $spare_area $macro_area]

source [file join [file dirname [info script]] .. scripts floorplan_repair.tcl]
