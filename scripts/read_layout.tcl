# settings from the environment; a missing input stops the check as failed
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc required {name} {
  set value [setting $name]
  if {$value eq ""} {
    puts "MISS input: $name is not set"
    exit 2
  }
  return $value
}

proc need {name} {
  set value [required $name]
  foreach file $value {
    if {![file readable $file]} {
      puts "MISS input: $name names $file, which is missing"
      exit 2
    }
  }
  return $value
}

# a SPEF from another run of the layout leaves loaded nets without parasitics, or with
# some of their pins missing.
proc annotated {spef} {
  with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
  set reports 0
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
      incr reports
    } elseif {$reports > 0 && [string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  if {$reports != 2} {
    puts "MISS parasitics: no annotation report for $spef"
    exit 2
  }
  set loaded 0
  foreach name $names {
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
      # a port's net carries its name at the top
      set net [get_nets -quiet $name]
    } else {
      puts "MISS parasitics: no pin or port $name"
      exit 2
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
      if {$loaded <= 5} {
        puts "no parasitics: $name"
      }
    }
  }
  if {$loaded > 0} {
    puts "MISS parasitics: $loaded loaded nets lack them in $spef"
    exit 2
  }
}

# one corner's Liberty, the layout as DEF and, when given, the mode's constraints and
# parasitics; without a SPEF the wires are estimated from the placement.
proc read_layout {} {
  if {[setting CHECK_LIBS] ne ""} {
    foreach lib [need CHECK_LIBS] {
      read_liberty $lib
    }
  }
  foreach lef [need CHECK_LEFS] {
    read_lef $lef
  }
  read_def [need CHECK_DEF]
  puts "layout: [setting CHECK_DEF]"

  if {[setting CHECK_SDC] ne ""} {
    set ::clock_tree_built 1
    foreach sdc [need CHECK_SDC] {
      read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    if {[setting CHECK_SPEF] ne ""} {
      read_spef [need CHECK_SPEF]
      puts "parasitics: [setting CHECK_SPEF]"
      annotated [setting CHECK_SPEF]
    } else {
      source [need CHECK_RC]
      estimate_parasitics -placement
      puts "parasitics: estimated from the placement"
    }
  }

  if {[setting CHECK_EDIT] ne ""} {
    puts "edit: [setting CHECK_EDIT]"
    source [need CHECK_EDIT]
  }
}
