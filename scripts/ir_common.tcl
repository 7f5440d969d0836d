# Shift activity. Every register output, scan flops and memory outputs alike, toggles in
# the given share of its own group's shift cycles, and so does every input port in the
# slowest clock's. Each group pulses once a frame in a slot of its own, and the static
# solve takes the current averaged over the frame, which therefore holds every group at
# once. The timer counts a register in every clock derived from the one that reaches it,
# so the generated group clocks go last and win.
proc shift_activity {toggle} {
  set clocks [lsort -command {apply {{a b} {
    expr {[get_property $a is_generated] - [get_property $b is_generated]}
  }}} [all_clocks]]
  set slowest 0.0
  foreach clock $clocks {
    set period [get_property $clock period]
    set slowest [expr {max($slowest, $period)}]
    set outputs [all_registers -clock $clock -output_pins]
    if {[llength $outputs] > 0} {
      set_power_activity -pins $outputs -density [expr {$toggle / $period}] -duty 0.5
    }
  }
  set_power_activity -input -density [expr {$toggle / $slowest}] -duty 0.5
}

# pin shapes of a rail, with their centres where there are few
proc feed_points {block net} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    return "no pins"
  }
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set layers {}
  set centres {}
  set xs {}
  set ys {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      lappend centres [format "(%.1f, %.1f)" $x $y]
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $centres] == 0} {
    return "no pin shapes"
  }
  set text "[llength $centres] pin [expr {[llength $centres] == 1 ? "shape" : "shapes"}] on [join [lsort -unique $layers] {, }]"
  if {[llength $centres] <= 12} {
    return "$text at [join $centres {, }] um"
  }
  return [format "%s, centres within (%.1f, %.1f) and (%.1f, %.1f) um" $text \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# The report is removed when a run starts and written only once both rails are solved,
# so that a run that stops early leaves none behind for the hand-off to copy.
proc clear_report {} {
  set file [setting IR_REPORT]
  if {$file ne ""} {
    file delete $file
  }
}

proc write_report {lines} {
  set file [setting IR_REPORT]
  if {$file eq ""} {
    return
  }
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts "report: $file"
}
