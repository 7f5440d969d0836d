# APB, north edge
set_input_delay {*}$apb -max 9.0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb -min 0.0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$apb -max 9.0 [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb -min 0.0 [get_ports {prdata[*] pready pslverr irq}]

# pclk and clk are asynchronous. Each crossing in tde_apb_regs goes through
# tde_sync or a handshake whose data waits for the synchronized request, so
# both directions get a bound of one core period and no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
