source [file join [file dirname [info script]] read_layout.tcl]

# A hand-off constraint file read in a bare timer on the final netlist, against the source
# constraints of its mode at its corner. The source step reads the project's constraints,
# with the helpers that they source, and keeps the worst slacks; the written step reads the
# hand-off file alone and compares.
set step [required SDC_STEP]
set top [required CHECK_TOP]
set corner [required CHECK_CORNER]
set figures [required SDC_FIGURES]
set sdc [need CHECK_SDC]
set misses 0

# every loaded net annotated; a driver whose name the design does not resolve counts as
# loaded, so that a changed report cannot pass unseen
proc check_annotation {spef} {
  with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
  set reports 0
  set drivers {}
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
      incr reports
    } elseif {$reports > 0 && [string trim $line] ne ""} {
      lappend drivers [string trim $line]
    }
  }
  if {$reports != 2} {
    puts "MISS parasitics: no annotation report for $spef"
    exit 2
  }
  set loaded {}
  foreach name $drivers {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq "" || [llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0} {
    puts "MISS parasitics: [llength $loaded] loaded nets lack them in $spef, such as [lindex $loaded 0]"
    exit 2
  }
}

# a file that sources or names a helper does not stand alone
if {$step eq "written"} {
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach pattern {{^\s*source\s} {^[^#]*/opt/signoff} {^[^#]*\mat_mean_arrival\M} {^[^#]*\mmean_clock_arrival\M}
    {^[^#]*clock_arrival::}} {
    if {[regexp -line -- $pattern $text line]} {
      incr misses
      puts "MISS alone: $sdc has \"[string trim $line]\""
    }
  }
}

foreach lib [need CHECK_LIBS] {
  read_liberty $lib
}
read_verilog [need CHECK_NETLIST]
link_design $top
read_spef [need CHECK_SPEF]
check_annotation [setting CHECK_SPEF]

if {$step eq "source"} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} elseif {[catch {read_sdc $sdc} message]} {
  puts "MISS read: $message"
  exit 2
}
puts "constraints: $sdc"
if {$step eq "written" && [info commands at_mean_arrival] ne ""} {
  incr misses
  puts "MISS alone: the helper was loaded"
}

proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.6f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

set found [dict create]
foreach side {max min} check {setup hold} {
  dict set found $check [worst $side]
  dict set found input_$check [worst $side -from [all_inputs]]
  dict set found output_$check [worst $side -to [all_outputs]]
}
dict for {name value} $found {
  puts "FIGURE $top.sdc_${name}_slack_${corner}_ns $value"
}

if {$step eq "source"} {
  set file [open $figures w]
  puts $file $found
  close $file
  puts "check_handoff_sdc: source figures of $top at $corner kept in $figures"
  exit 0
}

# comparison
set tolerance [required SDC_TOLERANCE]
set file [open [need SDC_FIGURES]]
set source [read $file]
close $file
dict for {name value} $source {
  set written [dict get $found $name]
  if {$value eq "none" || $written eq "none"} {
    if {$value ne $written} {
      incr misses
      puts "MISS $name: $written with the hand-off file, $value with the source"
    }
    continue
  }
  if {abs($written - $value) > $tolerance} {
    incr misses
    puts "MISS $name: worst slack $written ns with the hand-off file, $value ns with the source"
  }
}
if {$misses > 0} {
  puts "check_handoff_sdc: $sdc FAILED"
  exit 1
}
puts "check_handoff_sdc: $sdc passed"
