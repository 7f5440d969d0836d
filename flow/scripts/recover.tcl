# Recovery of area and power on paths with slack. Each step is kept only if the worst setup
# slack stays at RECOVER_SETUP_MARGIN, or where it stood if that was less. The caller repairs
# design rules, setup and hold after it.
proc worst_setup {} {
  return [sta::worst_slack -max]
}

# Removal by name. remove_buffers takes out every buffer of the design, the clock tree's too,
# when it is given no instance, so an empty list or a name that is not a buffer stops it.
proc remove_named_buffers {names} {
  if {[llength $names] == 0} {
    error "buffer removal: no buffer named"
  }
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match $::env(RECOVER_BUFFER_CELLS) [[$inst getMaster] getName]]} {
      error "buffer removal: $name is no buffer of the design"
    }
  }
  remove_buffers [get_cells $names]
  return [llength $names]
}

# buffers that drive one other buffer alone, off the clocks and held cells, with slack to give
proc chain_buffers {least_slack} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] || ![string match $::env(RECOVER_BUFFER_CELLS) [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    set net [$output getNet]
    if {$net eq "NULL" || [$input getNet] eq "NULL" || [$net getSigType] eq "CLOCK" \
      || [[$input getNet] getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set next [[lindex $loads 0] getInst]
    if {[$next isDoNotTouch] || ![string match $::env(RECOVER_BUFFER_CELLS) [[$next getMaster] getName]]} {
      continue
    }
    set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] slack_max]
    if {$slack ne "" && $slack >= $least_slack} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc recover_slack {parasitics} {
  set floor $::env(RECOVER_SETUP_MARGIN)
  set start [worst_setup]
  set keep [expr {min($floor, $start)}]
  puts [format "recovery: worst setup slack %.3f ns, kept at %.3f ns or more" $start $keep]

  # chains with more slack first where the whole set costs too much
  foreach extra $::env(RECOVER_CHAIN_SLACK) {
    set names [chain_buffers [expr {$floor + $extra}]]
    if {[llength $names] == 0} {
      puts "recovery: no chain buffer with $extra ns over the margin"
      break
    }
    begin_trial
    remove_named_buffers $names
    estimate_parasitics $parasitics
    set after [worst_setup]
    if {$after >= $keep} {
      end_trial -keep
      puts [format "recovery: %d chain buffers with %.1f ns over the margin removed, slack %.3f ns" \
        [llength $names] $extra $after]
      break
    }
    end_trial -undo
    puts [format "recovery: %d chain buffers with %.1f ns over the margin kept, slack would be %.3f ns" \
      [llength $names] $extra $after]
  }

  begin_trial
  repair_timing -recover_power $::env(RECOVER_POWER_PERCENT) -setup_margin $floor -verbose
  estimate_parasitics $parasitics
  set after [worst_setup]
  if {$after < $keep} {
    end_trial -undo
    puts [format "recovery: power recovery taken back, slack would be %.3f ns" $after]
  } else {
    end_trial -keep
    puts [format "recovery: power recovery kept, slack %.3f ns" $after]
  }
}
