set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# design rules
# Data edges stay under an eighth of the period and inside the slow tables' dense
# range. Clock pins are held to 150 ps at the typical corner, which leaves the
# tree's roots and gates twice the slow corner's equivalent.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# Port budgets count from the mean clock arrival at the partition's registers.
# Every data port meets a register at the hub or in the partition, so each side
# keeps 3.5 ns; the top's wire to the far pins needs about 2 ns of it.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# broadcast from the hub
set_input_delay {*}$core -max 3.5 [get_ports {bc_valid bc_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {bc_valid bc_data[*]}]
set_output_delay {*}$core -max 3.5 [get_ports bc_ready]
set_output_delay {*}$core -min 0.0 [get_ports bc_ready]

# features to the descriptor
set_input_delay {*}$core -max 3.5 [get_ports feat_ready]
set_input_delay {*}$core -min 0.0 [get_ports feat_ready]
set_output_delay {*}$core -max 3.5 [get_ports {feat_valid feat_data[*] feat_last}]
set_output_delay {*}$core -min 0.0 [get_ports {feat_valid feat_data[*] feat_last}]

# memory BIST command bus and result
set_input_delay {*}$core -max 3.5 [get_ports {bist_cmd[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {bist_cmd[*]}]
set_output_delay {*}$core -max 3.5 [get_ports bist_fail]
set_output_delay {*}$core -min 0.0 [get_ports bist_fail]

# offset strap and the reset, which the top releases from a register
set_input_delay {*}$core -max 3.5 [get_ports {cfg_offset[*] rst_n}]
set_input_delay {*}$core -min 0.0 [get_ports {cfg_offset[*] rst_n}]
