# the flow's parasitics settings, then those of the timer that writes the views
source [file join [file dirname [info script]] .. set_rc.tcl]
if {[info exists ::env(VIEWS_TIMING_TCL)]} {
  source $::env(VIEWS_TIMING_TCL)
}
