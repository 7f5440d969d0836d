# timing of a routed level at one corner on one set of parasitics, path by path, for the
# comparison of the flow's numbers with sign-off's. Each endpoint gets its worst path, and
# each net on it the driver's and load's arrival, the load's slew and the net's load.
foreach name {CORR_DB CORR_CORNER CORR_LIBS CORR_SDC CORR_SPEF CORR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(CORR_LIBS) $::env(CORR_DB) $::env(CORR_SPEF) $::env(CORR_SDC)] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}
set corner $::env(CORR_CORNER)

define_corners $corner
foreach lib $::env(CORR_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(CORR_DB)

# the flow's set_layer_rc settings, where the database still carries them, are not read:
# every net is annotated from the file
read_spef -corner $corner $::env(CORR_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(CORR_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# a driver that the file leaves out would be timed on no wire at all
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "no annotation report"
}
puts "unannotated drivers: $unannotated"

proc ns {value} {
  return [format %.4f $value]
}

# endpoints: this session's worst, and those that the other session listed
set count [expr {[info exists ::env(CORR_COUNT)] ? $::env(CORR_COUNT) : 50}]
set listed {max {} min {}}
if {[info exists ::env(CORR_ENDS)] && [file exists $::env(CORR_ENDS)]} {
  set stream [open $::env(CORR_ENDS)]
  foreach line [split [read $stream] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "end"} {
      dict lappend listed [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $stream
}

set out [open $::env(CORR_OUT) w]
foreach side {max min} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  foreach end [dict get $listed $side] {
    if {$end ni $ends} {
      lappend ends $end
    }
  }
  foreach end $ends {
    set pin [get_pins -quiet $end]
    if {$pin eq ""} {
      set pin [get_ports -quiet $end]
    }
    if {$pin eq ""} {
      puts $out "end\t$side\t$end\tmissing"
      continue
    }
    set paths [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts $out "end\t$side\t$end\tunconstrained"
      continue
    }
    set path [lindex $paths 0]
    puts $out [join [list end $side $end [ns [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]]] \t]
    set previous ""
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set slew [get_property $point_pin slew_$side]
      set name [get_full_name $point_pin]
      if {$previous ne "" && [sta::pin_direction $point_pin] eq "input"} {
        set net [get_nets -quiet -of_objects $point_pin]
        set load 0.0
        set wire 0.0
        if {$net ne ""} {
          set load [get_property $net capacitance]
          set wire [get_property $net wire_capacitance]
        }
        puts $out [join [list net $side $end [expr {$net eq "" ? "-" : [get_full_name $net]}] \
          [lindex $previous 0] $name [ns [expr {$arrival - [lindex $previous 1]}]] [ns $slew] \
          [format %.5f $load] [format %.5f $wire]] \t]
      }
      set previous [list $name $arrival]
    }
  }
}
close $out
puts "wrote $::env(CORR_OUT)"
