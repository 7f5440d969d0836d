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

# A register that is alone on a leaf of the tree far from the leaf's buffer gets a buffer
# beside it: tclk reaches the shift frame toggle 1.2 mm after its one tree buffer, and
# sign-off read its clock slew up to 160 ps at the typical corner, over the 150 ps limit.
set reach [$block micronsToDbu $::env(CLOCK_LEAF_REACH)]
foreach net [$block getNets] {
  if {![string match "clknet_*" [$net getName]]} {
    continue
  }
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength $sinks] != 1 || ![[[[lindex $sinks 0] getInst] getMaster] isSequential]} {
    continue
  }
  set sink [lindex $sinks 0]
  lassign [$driver getAvgXY] ok dx dy
  lassign [$sink getAvgXY] ok sx sy
  if {abs($dx - $sx) + abs($dy - $sy) <= $reach} {
    continue
  }
  set inst [$sink getInst]
  set name "[$inst getName]_clock_leaf"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$sink getMTerm] getName]"]
  set cell [insert_buffer -load_pins [list $pin] -buffer_cell $::env(CLOCK_LEAF_CELL) \
    -location [list [$block dbuToMicrons $sx] [$block dbuToMicrons $sy]] -buffer_name $name -net_name $name]
  set_dont_touch $cell
  puts "clock leaf: [$inst getName] buffered by $::env(CLOCK_LEAF_CELL), [expr {(abs($dx - $sx) + abs($dy - $sy)) / 1000}] um from [[$driver getInst] getName]"
}
