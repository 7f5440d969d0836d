# the input buffer behind u_glcm2's bc_valid pin 9 ns slow, as an unrepeated broadcast wire would be
foreach load [get_pins -of_objects [get_nets u_glcm2/bc_valid] -filter "direction == input"] {
  set output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
  if {[llength $output] == 1} {
    set_assigned_delay -cell -from $load -to $output 9.0
    puts "slowed: [get_full_name $load] to [get_full_name $output]"
    break
  }
}
