# test pixels, west edge
set_input_delay {*}$core -max 4.2 [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core -max 4.2 [get_ports pix_ready]
set_output_delay {*}$core -min 0.0 [get_ports pix_ready]

# reference words, south edge
set_input_delay {*}$core -max 3.3 [get_ports {ref_valid ref_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {ref_valid ref_data[*]}]
set_output_delay {*}$core -max 3.3 [get_ports ref_ready]
set_output_delay {*}$core -min 0.0 [get_ports ref_ready]

# descriptor, east edge
set_input_delay {*}$core -max 3.8 [get_ports desc_ready]
set_input_delay {*}$core -min 0.0 [get_ports desc_ready]
set_output_delay {*}$core -max 3.8 [get_ports {desc_valid desc_data[*] desc_last}]
set_output_delay {*}$core -min 0.0 [get_ports {desc_valid desc_data[*] desc_last}]
