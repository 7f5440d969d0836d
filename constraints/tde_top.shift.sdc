create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name tclk -period 50.0 [get_ports tclk]

# Each 50 ns frame of six clk cycles opens one group gate a slot, so that each
# group shifts once a frame and neighbouring groups pulse 8.333 ns apart: the
# top in slot 0, u_glcm0 to u_glcm3 in slots 1 to 4, none in slot 5.
create_generated_clock -name shift_top -source [get_ports clk] -edges {1 2 13} [get_pins u_clkctl.u_gate_top.u_cell/GCLK]
create_generated_clock -name shift_glcm0 -source [get_ports clk] -edges {3 4 15} [get_pins {u_clkctl.g_glcm[0].u_gate.u_cell/GCLK}]
create_generated_clock -name shift_glcm1 -source [get_ports clk] -edges {5 6 17} [get_pins {u_clkctl.g_glcm[1].u_gate.u_cell/GCLK}]
create_generated_clock -name shift_glcm2 -source [get_ports clk] -edges {7 8 19} [get_pins {u_clkctl.g_glcm[2].u_gate.u_cell/GCLK}]
create_generated_clock -name shift_glcm3 -source [get_ports clk] -edges {9 10 21} [get_pins {u_clkctl.g_glcm[3].u_gate.u_cell/GCLK}]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift holds test_mode and scan_en high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set here [file dirname [info script]]
source [file join $here tde_top.board.sdc]

# the top's own pins and chains, on its shift clock
set top_group [at_mean_arrival shift_top]
set inputs [get_ports {pix_valid pix_data[*] ref_valid ref_data[*] desc_ready paddr[*] psel penable pwrite pwdata[*]
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set outputs [get_ports {pix_ready ref_ready desc_valid desc_data[*] desc_last prdata[*] pready pslverr irq
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$top_group -max 10.0 $inputs
set_input_delay {*}$top_group -min 0.0 $inputs
set_output_delay {*}$top_group -max 10.0 $outputs
set_output_delay {*}$top_group -min 0.0 $outputs

# partition chains
# The tester strobes every chain on clk, from which the shift clocks are cut, and a partition's
# registers lie inside its macro, where the top reads no arrival. These pins therefore count
# from clk's mean arrival, as in the layout flow. Each chain moves once a frame, after its
# group's pulse: data launched on one pulse is captured six clk cycles later and held past it.
# The scan shift simulation of every chain with the staggered clocks checks this (scan-shift-top).
set strobe [at_mean_arrival clk]
foreach group {0 1 2 3} {
    set chain_in {}
    set chain_out {}
    for {set bit [expr {8 + 8 * $group}]} {$bit < 16 + 8 * $group} {incr bit} {
        lappend chain_in [format {scan_in[%d]} $bit]
        lappend chain_out [format {scan_out[%d]} $bit]
    }
    set_input_delay {*}$strobe -max 10.0 [get_ports $chain_in]
    set_input_delay {*}$strobe -min 0.0 [get_ports $chain_in]
    set_output_delay {*}$strobe -max 10.0 [get_ports $chain_out]
    set_output_delay {*}$strobe -min 0.0 [get_ports $chain_out]
    set_multicycle_path -setup -start 6 -from [get_ports $chain_in] -to [get_clocks shift_glcm$group]
    set_multicycle_path -hold -start 5 -from [get_ports $chain_in] -to [get_clocks shift_glcm$group]
    set_multicycle_path -setup -end 6 -from [get_clocks shift_glcm$group] -to [get_ports $chain_out]
    set_multicycle_path -hold -end 5 -from [get_clocks shift_glcm$group] -to [get_ports $chain_out]
}

source [file join $here tde_top.async.sdc]
