# The placer's port buffering leaves some inputs that switch without a buffer, so every
# input whose net still meets logic gets one here, next to its pin. Clock inputs keep their
# tree and constant inputs need none.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match $::env(PORT_BUFFER_CELLS) [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  regsub -all {[^A-Za-z0-9_]+} "port_buffer_[$bterm getName]" _ name
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name $name -net_name $name \
    -location [list [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]]
  incr count
}
puts "port buffers added: $count"

source [file join [file dirname [info script]] fanout_trees.tcl]
source [file join [file dirname [info script]] spare_gates.tcl]
