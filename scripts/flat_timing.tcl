source [file join [file dirname [info script]] read_layout.tcl]

# both levels' final netlists linked at the top, each with its own parasitics, the
# partition's once for every instance, and the top's constraints of one mode.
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

set ::clock_tree_built 1
foreach sdc [need FLAT_SDC] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

read_spef [need FLAT_SPEF]
set instances [required FLAT_INSTANCES]
foreach instance $instances {
  read_spef -path $instance [need FLAT_BLOCK_SPEF]
}
annotated [setting FLAT_SPEF]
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
set setup [worst max -from $registers -to $registers]
set hold [worst min -from $registers -to $registers]
set boundary [get_pins -of_objects [get_cells $instances]]
set boundary_setup [worst max -from $registers -through $boundary -to $registers]
set boundary_hold [worst min -from $registers -through $boundary -to $registers]
set input_setup [worst max -from [all_inputs]]
set input_hold [worst min -from [all_inputs]]
set output_setup [worst max -to [all_outputs]]
set output_hold [worst min -to [all_outputs]]

puts "worst setup path between registers"
report_checks -path_delay max -from $registers -to $registers -group_path_count 1 -format full_clock_expanded -digits 3
puts "worst hold path between registers"
report_checks -path_delay min -from $registers -to $registers -group_path_count 1 -format full_clock_expanded -digits 3
puts "worst hold path across a partition boundary"
report_checks -path_delay min -from $registers -through $boundary -to $registers -format full_clock_expanded -digits 3

puts "FIGURE $top.flat_setup_slack_${corner}_ns $setup"
puts "FIGURE $top.flat_hold_slack_${corner}_ns $hold"
puts "FIGURE $top.flat_boundary_setup_slack_${corner}_ns $boundary_setup"
puts "FIGURE $top.flat_boundary_hold_slack_${corner}_ns $boundary_hold"
puts "FIGURE $top.flat_input_setup_slack_${corner}_ns $input_setup"
puts "FIGURE $top.flat_input_hold_slack_${corner}_ns $input_hold"
puts "FIGURE $top.flat_output_setup_slack_${corner}_ns $output_setup"
puts "FIGURE $top.flat_output_hold_slack_${corner}_ns $output_hold"

if {$setup eq "none" || $hold eq "none"} {
  incr misses
  puts "MISS paths: no register to register path is timed"
} else {
  if {$setup < 0} {
    incr misses
    puts "MISS setup: worst slack $setup ns across the hierarchy at $corner"
  }
  if {$hold < 0} {
    incr misses
    puts "MISS hold: worst slack $hold ns across the hierarchy at $corner"
  }
}
if {$misses > 0} {
  puts "flat_timing: $top at $corner FAILED"
  exit 1
}
puts "flat_timing: $top at $corner passed"
