# Setup repair takes buffers off ports whose paths have slack, which leaves a port on logic
# and a register driving a long output wire. Port buffers are sized by now, so from here
# on they are held.
set block [ord::get_db_block]
set held 0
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
    if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) || ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
puts "port buffers held: $held"
