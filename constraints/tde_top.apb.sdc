# APB, north edge
set_input_delay {*}$apb -max 9.0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb -min 0.0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$apb -max 9.0 [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb -min 0.0 [get_ports {prdata[*] pready pslverr irq}]

# APB to core
# pclk and clk are asynchronous. Each handshake request and the APB state flag enter the first
# stage of a tde_sync, and the held configuration is taken only on the synchronized request, so
# each crossing gets one core period and no hold check. The bounds run from pclk to pins that
# pclk reaches only from the handshake's own registers, so that with test_mode free, where those
# registers also run on clk, the same paths launched on clk keep their ordinary checks.
set config_request_sync [get_pins {u_apb_regs.u_config.u_request_sync.stage1*/D}]
set config_shadow [get_pins {u_apb_regs.stage_qoffset*/D u_apb_regs.stage_tag*/D u_apb_regs.stage_bist*/D}]
set status_acknowledge_sync [get_pins {u_apb_regs.u_status.u_acknowledge_sync.stage1*/D}]
set apb_flag_sync [get_pins {u_apb_regs.u_apb_up_sync.stage1*/D}]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pclk] -to $config_request_sync
set_false_path -hold -from [get_clocks pclk] -to $config_request_sync
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pclk] -to $config_shadow
set_false_path -hold -from [get_clocks pclk] -to $config_shadow
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pclk] -to $status_acknowledge_sync
set_false_path -hold -from [get_clocks pclk] -to $status_acknowledge_sync
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pclk] -to $apb_flag_sync
set_false_path -hold -from [get_clocks pclk] -to $apb_flag_sync

# core to APB
# The status snapshot is held from its request until the acknowledge returns and is taken on
# the synchronized request, and the acknowledge, the request and the core state flag enter a
# tde_sync. Each crossing gets one core period and no hold check, on captures by pclk only.
set config_acknowledge [get_cells {u_apb_regs.u_config.acknowledge*}]
set status_request [get_cells {u_apb_regs.u_status.request*}]
set status_data [get_cells {u_apb_regs.u_status.hold*}]
set core_flag [get_cells {u_apb_regs.core_init*}]
set_max_delay 8.333 -ignore_clock_latency -from $config_acknowledge -to [get_clocks pclk]
set_false_path -hold -from $config_acknowledge -to [get_clocks pclk]
set_max_delay 8.333 -ignore_clock_latency -from $status_request -to [get_clocks pclk]
set_false_path -hold -from $status_request -to [get_clocks pclk]
set_max_delay 8.333 -ignore_clock_latency -from $status_data -to [get_clocks pclk]
set_false_path -hold -from $status_data -to [get_clocks pclk]
set_max_delay 8.333 -ignore_clock_latency -from $core_flag -to [get_clocks pclk]
set_false_path -hold -from $core_flag -to [get_clocks pclk]

# scan links between the domains
# The chains are stitched by location, so some links join an APB and a core register. With
# scan_en at 0 such a link carries nothing, and it gets one core period and no hold check.
# The links into the APB registers are named by the core registers that drive them, because
# with test_mode free the same scan pins also capture on clk. Scan flip-flops come in after
# the floorplan, so the bounds are set only once they exist.
set apb_registers [all_registers -clock pclk]
set core_registers [lmap cell [all_registers -clock clk] { if {$cell in $apb_registers} continue; set cell }]
set core_scan_data [get_pins -quiet -of_objects $core_registers -filter "lib_pin_name == SCD"]
set apb_scan_data [get_pins -quiet -of_objects $apb_registers -filter "lib_pin_name == SCD"]
set link_sources {}
if {[llength $apb_scan_data]} {
    set link_sources [lmap cell [get_cells -quiet -of_objects [get_fanin -to $apb_scan_data -startpoints_only -flat]] {
        if {$cell ni $core_registers} continue
        set cell
    }]
}
if {[llength $core_scan_data]} {
    set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pclk] -to $core_scan_data
    set_false_path -hold -from [get_clocks pclk] -to $core_scan_data
}
if {[llength $link_sources]} {
    set_max_delay 8.333 -ignore_clock_latency -from $link_sources -to [get_clocks pclk]
    set_false_path -hold -from $link_sources -to [get_clocks pclk]
}
