# A level's timing model at one corner, from its final DEF with sign-off's parasitics of
# that corner. One corner is loaded a session, because with several the fast model takes
# the slow clock to output delays.
foreach lef $::env(MODEL_LEFS) {
  read_lef $lef
}
foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
read_def $::env(MODEL_DEF)
set block [ord::get_db_block]
set design [$block getName]
read_spef $::env(MODEL_SPEF)

# A routed net without parasitics means that the file was extracted from another layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [lrange [split [sta::redirect_string_end] \n] 1 end]
set stale {}
foreach name $unannotated {
  set name [string trim $name]
  if {$name eq "" || [regexp {^Found [0-9]+ partially unannotated drivers\.$} $name]} {
    continue
  }
  # An instance pin or a port; a pin on no net, such as a spare gate's free output, has no
  # wire to annotate. Any other line is not understood, and stops the model.
  if {[set iterm [$block findITerm $name]] ne "NULL"} {
    set net [$iterm getNet]
  } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
    set net [$port getNet]
  } else {
    utl::error FLW 932 "unparsed line in the unannotated list: $name"
  }
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    lappend stale [$net getName]
  }
}
if {[llength $stale] > 0} {
  utl::error FLW 933 "[llength $stale] routed nets have no parasitics in $::env(MODEL_SPEF), such as [lindex $stale 0]"
}

set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEWS_TIMING_TCL)]} {
  source $::env(VIEWS_TIMING_TCL)
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# model
set corner $::env(MODEL_CORNER)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(MODEL_LIBERTY)
set file [open $::env(MODEL_LIBERTY)]
set text [read $file]
close $file
puts "model: [file tail $::env(MODEL_LIBERTY)] at $corner, [regexp -all {\mpin\("} $text] pins,\
  [regexp -all {\mtiming\(\)} $text] timing groups"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set start [string first "pin(\"$name\")" $text]
  set stop [string first "\n    pin(" $text $start+1]
  set pin [string range $text $start [expr {$stop < 0 ? "end" : $stop}]]
  set insertion {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $pin]
    if {$at >= 0 && [regexp {values\("([0-9.]+)} [string range $pin $at end] -> value]} {
      lappend insertion $value
    }
  }
  puts "model: $name insertion [join $insertion { to }] ns for a step at the pin"
}
