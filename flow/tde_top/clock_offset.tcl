# The tree leaves the partitions' sinks up to 0.15 ns ahead of the top group's, so that the
# top group's last sink trails the first of u_glcm0 by up to 0.34 ns at the slow corner. One
# more buffer at each partition's clock pin moves them later, so that every slot keeps its
# 8 ns from the one before.
set block [ord::get_db_block]
set row_height 3.78
set band_top [expr {$::env(EDGE_MARGIN) + $::env(BAND_HEIGHT)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
    continue
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]]
  set name "[$inst getName]_clock_offset"
  set cell [insert_buffer -load_pins [list [get_pins [$inst getName]/clk]] -buffer_cell $::env(PARTITION_CLOCK_OFFSET_CELL) \
    -location [list $x [expr {$band_top - $row_height}]] -buffer_name $name -net_name $name]
  set_dont_touch $cell
}
