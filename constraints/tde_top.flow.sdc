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

# APB pins at speed, as capture times them on clk through tde_clkmux
set_input_delay {*}$core -max 4.2 -add_delay [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$core -min 0.0 -add_delay [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$core -max 3.8 -add_delay [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$core -min 0.0 -add_delay [get_ports {prdata[*] pready pslverr irq}]

# test pins left free, so that shift paths get hold repair
set_input_delay {*}$core -max 4.2 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max 3.8 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# APB side in two clocks
# With test_mode free, tde_clkmux clocks the APB registers by pclk and by clk, though never by
# both at once. Paths that begin and end on the APB side in different clocks are cut, and the
# test pins reach those registers only when they run on clk.
set apb_ends [concat [all_registers -clock pclk -data_pins] [all_registers -clock pclk -async_pins] [get_ports {prdata[*] pready pslverr irq scan_out[*]}]]
set apb_starts [concat [all_registers -clock pclk -output_pins] [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_en scan_in[*]}]]
set_false_path -from [get_clocks pclk] -through $apb_ends -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through $apb_starts -to [get_clocks pclk]

# test_mode is set before a test starts and held through it, so its paths to
# the reset bypass, the APB clock mux and the group gates are not timed.
set_false_path -from [get_ports test_mode]

source [file join $here tde_top.async.sdc]
