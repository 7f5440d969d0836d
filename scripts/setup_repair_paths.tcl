# For each setup-repair cell of a routed level (names rebuffer*, split*, clone*, remap*), the
# endpoint and slack of the worst setup path through its output, on the flow's parasitics of
# the final layout. A cell on no timed path is written with '-' for both. Read by
# setup_repair_paths.py, which sums the cells by the block of their endpoint.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)
set out [open $::env(REPORT_OUT) w]
set count 0
foreach inst [get_cells -quiet {rebuffer* split* clone* remap*}] {
  set pins [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength $pins] == 0} {
    continue
  }
  incr count
  set name [get_full_name $inst]
  set paths [find_timing_paths -through [lindex $pins 0] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out "$name - -"
    continue
  }
  set path [lindex $paths 0]
  puts $out "$name [get_full_name [$path pin]] [format %.4f [expr {[$path slack] * 1e9}]]"
}
close $out
puts "setup repair cells: $count"
