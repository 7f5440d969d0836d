# every input is driven from the top by a repeater of this size
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
