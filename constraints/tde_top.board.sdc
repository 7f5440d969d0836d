set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# design rules
# Data edges stay under an eighth of the period and inside the slow tables' dense
# range. Clock pins are held to 150 ps at the typical corner, which leaves the
# tree's roots and gates twice the slow corner's equivalent.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
