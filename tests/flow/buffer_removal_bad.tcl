# the removal step given an empty list and a name that is no buffer: both must stop it with
# every buffer in place, the clock tree's included
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/scripts/recover.tcl

proc buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(RECOVER_BUFFER_CELLS) [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set before [buffer_count]
set misses 0
foreach {case names} [list empty {} unmatched [list no_such_buffer [lindex [chain_buffers -1e9] 0]]] {
  if {[catch {remove_named_buffers $names} message]} {
    puts "stopped on the $case list: $message"
  } else {
    puts "MISS the $case list removed buffers"
    incr misses
  }
}
set after [buffer_count]
puts "buffers before $before, after $after"
if {$after != $before || $before == 0} {
  puts "MISS buffers changed"
  incr misses
}
exit [expr {$misses > 0}]
