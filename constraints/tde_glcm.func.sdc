create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# functional use holds the test pins low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tde_glcm.drive.sdc]
source [file join [file dirname [info script]] tde_glcm.budgets.sdc]

# scan ports, from and to the top's pins
set_input_delay {*}$core -max 5.5 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
