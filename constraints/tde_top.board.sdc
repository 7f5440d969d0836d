set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
