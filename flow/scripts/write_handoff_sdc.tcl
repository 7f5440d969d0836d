# One mode's constraints as the timer reads them on the final netlist, with sign-off's
# parasitics of one corner, written out whole. The written file sources nothing: each
# port budget keeps as its reference pin the register that the constraints picked near
# the mean clock arrival at this corner.
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)
read_spef $::env(SDC_SPEF)

# the budgets are measured when the constraints are read, so the parasitics come first
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set written $::env(SDC_OUT).written
write_sdc -no_timestamp -digits 6 $written
set file [open $written]
set text [read $file]
close $file
file delete $written
set references [lsort -unique [lmap {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  set pin
}]]

# the file is renamed into place once whole
set file [open $::env(SDC_OUT).new w]
puts $file "# $::env(SDC_TOP), mode $::env(SDC_MODE), corner $::env(SDC_CORNER)"
puts $file "# [file tail $::env(SDC_SOURCE)] as the timer read it on [file tail $::env(SDC_NETLIST)] with sign-off's parasitics"
puts $file "# of this corner. Port budgets count from the clock arrival at their reference pin."
puts -nonewline $file $text
close $file
file rename -force $::env(SDC_OUT).new $::env(SDC_OUT)
puts "written: $::env(SDC_OUT), [llength $references] reference pins"
foreach pin $references {
  puts "reference: $pin"
}
