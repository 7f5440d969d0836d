source [file join [file dirname [info script]] read_layout.tcl]
read_layout

set level [get_name [sta::top_instance]]
set corner [required CHECK_CORNER]
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}

proc figure {name value} {
  global level corner
  puts [format "FIGURE %s.%s_%s_ns %.3f" $level $name $corner $value]
}

# latency of a pin's rising edge for each clock that reaches it, early and late, from the
# clock's own edge. A sink behind an inverting tree rises on the clock's falling edge.
proc rising_latency {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*\((\S+) ([\^v])\) r (-?[0-9.]+(?:e-?[0-9]+)?):(-?[0-9.]+(?:e-?[0-9]+)?)\s} $line -> clock edge early late]} {
      set waveform [[get_clocks $clock] waveform]
      set at [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
      lappend found $clock [list [expr {$early - $at}] [expr {$late - $at}]]
    }
  }
  return $found
}

# arrivals inside hardened blocks, from their own run at this corner: the spread of their
# sinks after their clock pin, nominal and late.
set inner [dict create]
if {[setting BLOCK_CLOCKS] ne ""} {
  foreach file [need BLOCK_CLOCKS] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 6 && [lindex $line 1] eq $corner} {
        lassign $line master - count first last late
        dict set inner $master [list $count $first $last $late]
      }
    }
    close $channel
  }
}

# sinks: edge-triggered registers, memory clock pins and hardened blocks' clock pins
sta::worst_slack_cmd max
set sinks [all_registers -edge_triggered -clock_pins]
foreach cell [get_cells -quiet -filter "is_macro" *] {
  set master [get_property $cell ref_name]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] == 0 || [lsearch -exact $sinks $pin] >= 0} {
      continue
    }
    if {[dict exists $inner $master]} {
      lappend sinks $pin
    } else {
      miss "sinks: no arrivals inside $master for [get_full_name $pin]"
    }
  }
}

# latency from the clock's port, so that the port's driver is not counted; a generated
# clock keeps its master's, which leaves the spacing of the groups as it is
proc port_offset {clock} {
  if {[get_property [get_clocks $clock] is_generated]} {
    return 0.0
  }
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set latency [rising_latency $port]
  if {[dict exists $latency $clock]} {
    lassign [dict get $latency $clock] early late
    return [expr {($early + $late) / 2}]
  }
  return 0.0
}

# per clock: the first and last latency without derates (midway between early and late,
# since the derates are symmetric) for skew and slots, and the latest late latency, with
# the 5% derate, for insertion.
set domains [dict create]
set unclocked 0
foreach pin $sinks {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set latencies [rising_latency $pin]
  if {[dict size $latencies] == 0} {
    incr unclocked
    continue
  }
  dict for {clock times} $latencies {
    if {![dict exists $domains $clock]} {
      dict set domains $clock [dict create count 0 first 1e9 last -1e9 late -1e9 earliest "" latest "" worst "" \
        offset [port_offset $clock]]
    }
    set offset [dict get $domains $clock offset]
    lassign $times early late
    set nominal [expr {($early + $late) / 2 - $offset}]
    set late [expr {$late - $offset}]
    set count 1
    set first $nominal
    set last $nominal
    if {[dict exists $inner $cell]} {
      lassign [dict get $inner $cell] count inner_first inner_last inner_late
      set first [expr {$nominal + $inner_first}]
      set last [expr {$nominal + $inner_last}]
      set late [expr {$late + $inner_late}]
    }
    set entry [dict get $domains $clock]
    dict set entry count [expr {[dict get $entry count] + $count}]
    if {$first < [dict get $entry first]} {
      dict set entry first $first
      dict set entry earliest [get_full_name $pin]
    }
    if {$last > [dict get $entry last]} {
      dict set entry last $last
      dict set entry latest [get_full_name $pin]
    }
    if {$late > [dict get $entry late]} {
      dict set entry late $late
      dict set entry worst [get_full_name $pin]
    }
    dict set domains $clock $entry
  }
}
if {$unclocked > 0} {
  puts "$unclocked sinks see no clock in this mode"
}
if {[dict size $domains] == 0} {
  miss "no clock reaches any sink"
}

dict for {clock entry} $domains {
  dict with entry {
    puts [format "%-12s %6d sinks, spread %.3f ns" $clock $count [expr {$last - $first}]]
    puts [format "  first %.3f at %s" $first $earliest]
    puts [format "  last  %.3f at %s" $last $latest]
    puts [format "  late  %.3f at %s" $late $worst]
  }
}

set slots [setting CLOCK_SLOTS]
if {$slots eq ""} {
  # insertion from the clock pin and skew over all sinks, in each domain
  set insertion_limit [setting INSERTION_LIMIT 5.1]
  set skew_limit [setting SKEW_LIMIT 0.8]
  dict for {clock entry} $domains {
    set skew [expr {[dict get $entry last] - [dict get $entry first]}]
    figure clock_insertion_$clock [dict get $entry late]
    figure clock_skew_$clock $skew
    if {[dict get $entry late] > $insertion_limit} {
      miss [format "insertion: %s reaches %s %.3f ns after its pin, limit %.1f ns" \
        $clock [dict get $entry worst] [dict get $entry late] $insertion_limit]
    }
    if {$skew > $skew_limit} {
      miss [format "skew: %s sinks spread over %.3f ns, limit %.1f ns" $clock $skew $skew_limit]
    }
  }
} else {
  # shift slots: each group's clock rises one slot after the previous group's, and the
  # latest sink of a group may trail the earliest sink of the next by the slot less the
  # separation.
  set separation_limit [setting SLOT_SEPARATION 8.0]
  foreach clock $slots {
    if {![dict exists $domains $clock]} {
      miss "slots: no sink is clocked by $clock"
    }
  }
  foreach earlier [lrange $slots 0 end-1] later [lrange $slots 1 end] {
    if {![dict exists $domains $earlier] || ![dict exists $domains $later]} {
      continue
    }
    set slot [expr {[sta::time_sta_ui [lindex [[get_clocks $later] waveform] 0]]
                    - [sta::time_sta_ui [lindex [[get_clocks $earlier] waveform] 0]]}]
    set separation [expr {$slot + [dict get $domains $later first] - [dict get $domains $earlier last]}]
    figure shift_separation_${earlier}_$later $separation
    if {$separation < $separation_limit} {
      miss [format "slots: %s pulses %.3f ns after %s, at least %.1f ns wanted (%s to %s)" \
        $later $separation $earlier $separation_limit [dict get $domains $earlier latest] \
        [dict get $domains $later earliest]]
    }
  }
}

# the partition's own spread, for the top's run
if {[setting CLOCK_SUMMARY] ne ""} {
  set channel [open [setting CLOCK_SUMMARY] w]
  dict for {clock entry} $domains {
    dict with entry {
      puts $channel [list $level $corner $count $first $last $late]
    }
  }
  close $channel
}

if {$misses > 0} {
  puts "check_clocks: $level at $corner FAILED with $misses misses"
  exit 1
}
puts "check_clocks: $level at $corner passed"
