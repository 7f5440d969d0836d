# Setup repair takes buffers off ports whose paths have slack, which leaves a port on logic
# and a register driving a long output wire. Port buffers are sized by now, so from here
# on they are held.
set block [ord::get_db_block]
set held 0
set strengthened 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match $::env(PORT_BUFFER_CELLS) [[$inst getMaster] getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && [info exists ::env(LONG_PORT_WIRE)]} {
      # An output buffer far from its pin drives the whole wire, and once held it can no longer
      # grow for the heavier wire that sign-off's extraction reads.
      set box [$bterm getBBox]
      lassign [$inst getLocation] x y
      set span [$block dbuToMicrons [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
      if {$span > $::env(LONG_PORT_WIRE)} {
        $inst swapMaster [[ord::get_db] findMaster $::env(LONG_PORT_BUFFER_CELL)]
        incr strengthened
      }
    }
    if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) || ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
puts "port buffers held: $held, $strengthened of them strengthened for long wires"
