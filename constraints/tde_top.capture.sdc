create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name tclk -period 50.0 [get_ports tclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan capture holds test_mode high; scan_en stays free, so it is timed at speed
set_case_analysis 1 [get_ports test_mode]

set here [file dirname [info script]]
source [file join $here tde_top.board.sdc]
set core [at_mean_arrival clk]

source [file join $here tde_top.ports.sdc]

# APB pins, whose registers tde_clkmux puts on the top group's clock in test mode
set_input_delay {*}$core -max 4.2 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$core -max 3.8 [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$core -min 0.0 [get_ports {prdata[*] pready pslverr irq}]

# scan enable and scan pins
set_input_delay {*}$core -max 4.2 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 3.8 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

source [file join $here tde_top.async.sdc]
