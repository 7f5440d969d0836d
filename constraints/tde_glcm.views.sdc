create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source [file join [file dirname [info script]] tde_glcm.budgets.sdc]

# test pins from the top's pins, buffered across the band and left free here,
# so that every pin keeps its arcs
set_input_delay {*}$core -max 5.5 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max 5.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# test_mode is set before a test starts and held through it
set_false_path -from [get_ports test_mode]
