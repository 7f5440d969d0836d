# every register but those under SCAN_EXCLUDE becomes a scan flop; swapMaster refuses
# masters with more pins, so each flop is rebuilt on the scan master and takes over its nets
set block [ord::get_db_block]
set db [ord::get_db]
set scan_cell [$db findMaster $::env(SCAN_CELL)]
set scan_cell_qn [$db findMaster $::env(SCAN_CELL_WITH_QN)]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set flops {}
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_dfrbpq?_[0-9]$} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
  } else {
    lappend flops $inst
  }
}

set with_qn 0
foreach inst $flops {
  set name [$inst getName]
  set master $scan_cell
  set qn [$inst findITerm Q_N]
  if {$qn ne "NULL" && [$qn getNet] ne "NULL"} {
    set master $scan_cell_qn
    incr with_qn
  }
  set scan [odb::dbInst_create $block $master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
}

puts "scan swap: [llength $flops] flops swapped ($with_qn with Q_N), $kept left out"
