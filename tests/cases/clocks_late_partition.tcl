# u_glcm1's clock pin 1 ns late, which pushes its shift slot onto u_glcm2's
set pin [get_pins u_glcm1/clk]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $pin 1.0
