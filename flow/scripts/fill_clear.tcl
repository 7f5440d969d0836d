# Fill of the layers in FILL_CLEAR_LAYERS keeps out of the cells in FILL_CLEAR_MASTERS and a
# margin round them: the partitions fill TopMetal2 themselves, in the lanes between the
# top's straps, and the top's fill shapes must keep the fill spacing to theirs.
if {[info exists ::env(FILL_CLEAR_MASTERS)] && $::env(FILL_CLEAR_MASTERS) ne ""} {
  set block [ord::get_db_block]
  set margin [$block micronsToDbu $::env(FILL_CLEAR_MARGIN)]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CLEAR_MASTERS)} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set cleared 0
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] ni $::env(FILL_CLEAR_LAYERS)} {
      continue
    }
    set rect [$fill getRect]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
        odb::dbFill_destroy $fill
        incr cleared
        break
      }
    }
  }
  puts "fill: $cleared shapes on $::env(FILL_CLEAR_LAYERS) cleared over [llength $boxes] cells"
}
