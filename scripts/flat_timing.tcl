source [file join [file dirname [info script]] read_layout.tcl]

# both levels' final netlists linked at the top, each with sign-off's parasitics of the
# corner, the partition's once for every instance, and the top's constraints of one mode
set mode [required CHECK_MODE]
set corner [required CHECK_CORNER]
set top [required FLAT_TOP]
set misses 0

foreach lib [need FLAT_LIBS] {
  read_liberty $lib
}
foreach netlist [need FLAT_NETLISTS] {
  read_verilog $netlist
}
link_design $top

# parasitics
# They are read before the constraints, because the port delays count from the register
# nearest the mean clock arrival, which is measured when the constraints are read.
read_spef [need FLAT_SPEF]
set instances [required FLAT_INSTANCES]
foreach instance $instances {
  read_spef -path $instance [need FLAT_BLOCK_SPEF]
}
puts "parasitics: [setting FLAT_SPEF] in $top, [setting FLAT_BLOCK_SPEF] in [join $instances {, }]"

# every loaded net annotated
# A driver whose name the design does not resolve counts as unannotated, so that a
# changed report format cannot pass unseen.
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
  puts "MISS parasitics: no annotation report"
  exit 2
}
set unannotated 0
foreach name $drivers {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver ne "" && [llength [get_fanout -from $driver -pin_levels 1 -flat]] < 2} {
    continue
  }
  incr unannotated
  if {$unannotated <= 5} {
    puts "no parasitics: $name"
  }
}
puts "annotation: [expr {[llength $drivers] - $unannotated}] unannotated drivers without loads, $unannotated with loads"
if {$unannotated > 0} {
  puts "MISS parasitics: $unannotated loaded nets lack them"
  exit 2
}

set ::clock_tree_built 1
foreach sdc [need FLAT_SDC] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "constraints: [setting FLAT_SDC]"

if {[setting CHECK_EDIT] ne ""} {
  puts "edit: [setting CHECK_EDIT]"
  source [need CHECK_EDIT]
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# register to register, inside the levels and across their boundary; paths from and to
# the top's ports are shown but not judged here, because their constraints count from
# the register nearest the mean clock arrival, which in a flat run may lie in a partition.
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return none
  }
  return [ns [[lindex $ends 0] slack]]
}

set registers [all_registers]
set boundary [get_pins -of_objects [get_cells $instances]]
set setup [worst max -from $registers -to $registers]
set hold [worst min -from $registers -to $registers]
set boundary_setup [worst max -from $registers -through $boundary -to $registers]
set boundary_hold [worst min -from $registers -through $boundary -to $registers]
set input_setup [worst max -from [all_inputs]]
set input_hold [worst min -from [all_inputs]]
set output_setup [worst max -to [all_outputs]]
set output_hold [worst min -to [all_outputs]]

puts "worst setup paths between registers"
report_checks -path_delay max -from $registers -to $registers -group_path_count 1 -format full_clock_expanded -digits 3
puts "worst hold paths between registers"
report_checks -path_delay min -from $registers -to $registers -group_path_count 1 -format full_clock_expanded -digits 3
puts "worst setup path across a partition boundary"
report_checks -path_delay max -from $registers -through $boundary -to $registers -format full_clock_expanded -digits 3
puts "worst hold path across a partition boundary"
report_checks -path_delay min -from $registers -through $boundary -to $registers -format full_clock_expanded -digits 3

set figures [dict create setup $setup hold $hold boundary_setup $boundary_setup boundary_hold $boundary_hold \
  input_setup $input_setup input_hold $input_hold output_setup $output_setup output_hold $output_hold]
dict for {name slack} $figures {
  puts "FIGURE $top.flat_${name}_slack_${mode}_${corner}_ns $slack"
}

# judged: between registers and across the boundary
set judged [dict create setup "between registers" hold "between registers" \
  boundary_setup "across the boundary" boundary_hold "across the boundary"]
dict for {name where} $judged {
  set check [string map {_ { }} $name]
  set side [lindex $check end]
  set slack [dict get $figures $name]
  if {$slack eq "none"} {
    incr misses
    puts "MISS paths: no $side path $where in $mode at $corner"
  } elseif {$slack < 0} {
    incr misses
    puts "MISS $check: worst slack $slack ns $where in $mode at $corner"
  }
}

# the session's row of the table
set row [open [required FLAT_ROW] w]
puts $row [join [list $mode $corner $setup $hold $boundary_setup $boundary_hold] \t]
close $row

proc signed {slack} {
  if {[string is double -strict $slack] && $slack >= 0} {
    return "+$slack"
  }
  return $slack
}
set verdict [expr {$misses > 0 ? "FAILED" : "passed"}]
puts [format "flat_timing: %s at %s, setup %s ns and hold %s ns between registers, %s ns and %s ns across the boundary, %s" \
  $mode $corner [signed $setup] [signed $hold] [signed $boundary_setup] [signed $boundary_hold] $verdict]
if {$misses > 0} {
  exit 1
}
