set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}

set_thread_count $::env(SYNTH_THREADS)

# slow corner, cells first since they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Registers map to the plain twin of sg13g2_sdfrbpq_1, which layout swaps in for scan.
# Clock gates, latches, three-state and delay cells only where the RTL places them.
set_dont_use {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf*
    sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate*
}

# registers as the RTL names them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

# the per-unit breakdown keeps every module; the netlist for layout is built flat
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)} {
    set_keep_hierarchy -all
}

set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach box $::env(SYNTH_BLACKBOX) { lappend boxes -blackbox $box }
}
read_rtl -top $top {*}$boxes $argv
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# reports
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -digits 3 > $out/paths.rpt
report_cell_usage -flat > $out/cell_usage.rpt
write_register_record $out/registers.tsv

# counts for sizing: cells, flip-flops, macros, and area with and without buffers
proc unit_of {name} {
    set parts [split $name "/."]
    if {[llength $parts] > 1} { return [lindex $parts 0] }
    return (top)
}

array set total {cells 0 flops 0 buffers 0 macros 0 area 0.0 buffer_area 0.0 macro_area 0.0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[string match RM_IHPSG13_* $master]} {
        incr total(macros)
        set total(macro_area) [expr {$total(macro_area) + $area}]
        continue
    }
    if {![string match sg13g2_* $master]} continue
    set unit [unit_of [get_full_name $cell]]
    if {![info exists cells($unit)]} { array set cells [list $unit 0]; array set flops [list $unit 0]; array set areas [list $unit 0.0] }
    incr total(cells)
    incr cells($unit)
    set total(area) [expr {$total(area) + $area}]
    set areas($unit) [expr {$areas($unit) + $area}]
    if {[string match sg13g2_*df* $master]} {
        incr total(flops)
        incr flops($unit)
    }
    if {[get_property $cell is_buffer]} {
        incr total(buffers)
        set total(buffer_area) [expr {$total(buffer_area) + $area}]
    }
}

set report [open $out/counts.txt w]
puts $report "cells $total(cells)"
puts $report "flops $total(flops)"
puts $report "buffers $total(buffers)"
puts $report "macros $total(macros)"
puts $report [format "area_um2 %.0f" $total(area)]
puts $report [format "area_without_buffers_um2 %.0f" [expr {$total(area) - $total(buffer_area)}]]
puts $report [format "macro_area_um2 %.0f" $total(macro_area)]
puts $report [format "worst_slack_ns %.3f" [worst_slack -max]]
close $report

set report [open $out/units.txt w]
puts $report [format "%-24s %8s %8s %12s" unit cells flops area_um2]
foreach unit [lsort [array names cells]] {
    puts $report [format "%-24s %8d %8d %12.0f" $unit $cells($unit) $flops($unit) $areas($unit)]
}
close $report

write_netlist -flat -paths $out/synth.v
