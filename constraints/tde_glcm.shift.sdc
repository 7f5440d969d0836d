# The group clock gate passes one pulse of clk in each 50 ns shift frame.
create_clock -name clk -period 50.0 -waveform {0 4.1665} [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan shift holds test_mode and scan_en high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tde_glcm.drive.sdc]
source [file join [file dirname [info script]] tde_glcm.budgets.sdc]

# scan ports, with the tester's 10 ns at the top's pins and the band's buffers
set_input_delay {*}$core -max 12.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 12.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
