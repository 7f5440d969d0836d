# utilization (cells and macros over the core) and setup at the slow corner of a placed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
set name $::env(REPORT_NAME)

# parasitics: estimated from the placement until the nets are routed in detail
set stage [string index [file tail $::env(REPORT_DB)] 0]
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
if {$stage >= 5 && ![string match 5_1* [file tail $::env(REPORT_DB)]]} {
  # sign-off's extraction leaves the metal fill out, and so does this report's, so that
  # the two compare; the database is not written here
  foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef

  # Sign-off reads one extraction at every corner, with the capacitance scaled by the
  # corner's unit in the file's header, and so does this report.
  set stream [open $::env(OBJECTS_DIR)/$name.spef]
  set text [read $stream]
  close $stream
  foreach {corner scale} $::env(EXTRACTION_CORNER_SCALES) {
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    if {$scaled eq $text} {
      error "no capacitance unit of 1 PF in $name.spef"
    }
    set stream [open $::env(OBJECTS_DIR)/${name}_$corner.spef w]
    puts -nonewline $stream $scaled
    close $stream
    read_spef -corner $corner $::env(OBJECTS_DIR)/${name}_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set cell_area 0
set macro_area 0
set cells 0
set flops 0
set spares 0
set spare_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match sg13g2_*df* [$master getName]]} {
      incr flops
    }
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spares
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance} > $::env(REPORTS_DIR)/$name.paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format summary \
  > $::env(REPORTS_DIR)/$name.summary.rpt

set report [open $::env(REPORTS_DIR)/$name.rpt w]
puts $report [format "cells %d (registers %d)" $cells $flops]
puts $report [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2" \
  [$block dbuAreaToMicrons $cell_area] [$block dbuAreaToMicrons $macro_area] [$block dbuAreaToMicrons $core_area]]
puts $report [format "utilization %.1f %%, cells over rows %.1f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / $row_area}]]
puts $report [format "spare cells %d, %.0f um2, %.2f %% of the core" \
  $spares [$block dbuAreaToMicrons $spare_area] [expr {100.0 * $spare_area / $core_area}]]
foreach scene {slow fast} {
  set wns 1e9
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1] {
    set wns [expr {min($wns, [get_property $path slack])}]
  }
  set tns 0.0
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $report [format "setup at the %s corner: wns %.3f ns, tns %.3f ns" $scene $wns $tns]
}
if {$stage >= 4} {
  foreach scene {slow fast} {
    set wns 1e9
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1] {
      set wns [expr {min($wns, [get_property $path slack])}]
    }
    set tns 0.0
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $report [format "hold at the %s corner: wns %.3f ns, tns %.3f ns" $scene $wns $tns]
  }
}
close $report

if {$stage >= 4} {
  report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance} > $::env(REPORTS_DIR)/$name.hold.rpt
  set ::clock_report_name $name
  source [file join [file dirname [info script]] report_clock.tcl]
}
