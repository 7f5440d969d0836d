create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name tclk -period 50.0 [get_ports tclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional use holds the test pins low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set here [file dirname [info script]]
source [file join $here tde_top.board.sdc]
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

source [file join $here tde_top.ports.sdc]
source [file join $here tde_top.apb.sdc]

# scan pins, idle here
set_input_delay {*}$core -max 4.2 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3.8 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

source [file join $here tde_top.async.sdc]
