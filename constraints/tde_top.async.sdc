# The resets are asserted asynchronously and released through tde_rst_sync, or
# straight from the pins in test mode, so they get a bound and no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# shift frame strobe
# The frame toggle runs on tclk, which keeps no fixed phase to clk inside the chip, and enters
# the core clock through tde_sync. The released core reset clears it. Both crossings get one
# core period and no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_cells {u_clkctl.frame_toggle*}] -to [get_pins {u_clkctl.u_frame_sync.stage1*/D}]
set_false_path -hold -from [get_cells {u_clkctl.frame_toggle*}] -to [get_pins {u_clkctl.u_frame_sync.stage1*/D}]
set_max_delay 8.333 -ignore_clock_latency -from [get_cells {u_rst_sync_core.stage2*}] -to [get_pins {u_clkctl.frame_toggle*/RESET_B}]
set_false_path -hold -from [get_cells {u_rst_sync_core.stage2*}] -to [get_pins {u_clkctl.frame_toggle*/RESET_B}]
