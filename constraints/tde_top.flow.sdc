create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name tclk -period 50.0 [get_ports tclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set here [file dirname [info script]]
source [file join $here tde_top.board.sdc]
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

source [file join $here tde_top.ports.sdc]
source [file join $here tde_top.apb.sdc]

# test pins left free, so that shift paths get hold repair
set_input_delay {*}$core -max 4.2 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max 3.8 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# With test_mode free, tde_clkmux passes clk to the APB registers besides
# pclk. The APB pins belong to pclk alone, as in functional use.
set_false_path -from [get_ports {paddr[*] psel penable pwrite pwdata[*]}] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to [get_ports {prdata[*] pready pslverr irq}]

# test_mode is set before a test starts and held through it, so its paths to
# the reset bypass, the APB clock mux and the group gates are not timed.
set_false_path -from [get_ports test_mode]

source [file join $here tde_top.async.sdc]
