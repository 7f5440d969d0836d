# The resets are asserted asynchronously and released through tde_rst_sync, or
# straight from the pins in test mode, so they get a bound and no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The shift frame strobe toggles on tclk and enters the core clock through
# tde_sync, and the core reset clears it. tclk runs in shift alone, so both
# directions get a bound of one core period and no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks tclk] -to [get_clocks clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tclk]
set_false_path -hold -from [get_clocks tclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tclk]
