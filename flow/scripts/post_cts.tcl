if {[info exists ::env(CLOCK_OFFSET_TCL)]} {
  source $::env(CLOCK_OFFSET_TCL)
}

# the port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# setup, recovery on the paths with slack, then design rules, and setup and hold at both corners
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
set ::env(SLEW_MARGIN) $::env(REPAIR_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(REPAIR_CAP_MARGIN)
estimate_parasitics -placement
repair_timing_helper -setup
source [file join [file dirname [info script]] recover.tcl]
recover_slack -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] report_clock.tcl]
