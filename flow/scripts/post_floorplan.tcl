# after the floorplan: scan flops in place of the registers, then the weight of power in the
# later stages' placement and repairs where the level sets POWER_WEIGHT (the layout tool's
# setting stands in tools/)
source [file join [file dirname [info script]] scan_swap.tcl]
if {[info exists ::env(POWER_WEIGHT)]} {
  if {![info exists ::env(POWER_PRICE_TCL)]} {
    utl::error FLW 934 "POWER_WEIGHT is set, but no layout tool setting (POWER_PRICE_TCL) takes it"
  }
  source $::env(POWER_PRICE_TCL)
}
