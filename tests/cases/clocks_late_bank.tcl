# the clock of one bank 4 ns late on its last wire, as a memory left off the tree would be
set pin [get_pins u_bank_test0.u_sram.u_macro/A_CLK]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $pin 4.0
