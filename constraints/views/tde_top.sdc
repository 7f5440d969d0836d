# The top's views take the flow's constraints without the board's driving cell, which
# write_timing_model would count into every input arc. The command is set aside while
# they are read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] .. tde_top.flow.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
