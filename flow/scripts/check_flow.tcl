# the stop rules after global placement: an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply fails the flow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set block [ord::get_db_block]
set faults 0

proc fault {text} {
  global faults
  incr faults
  puts "FAULT $text"
}

# constraints, read again as written, and endpoints
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    fault "constraint: $line"
  }
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set messages [sta::redirect_string_end]
if {[regexp {(\d+) unconstrained endpoints} $messages -> count]} {
  fault "timing: $count unconstrained endpoints"
}

# macros: fixed, inside the core, on the manufacturing grid, apart from each other
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro: $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro: $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fault "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on its net, and each grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fault "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning}]} {
    fault "supply: $net grid is not whole"
  }
}

if {$faults > 0} {
  puts "check_flow: $faults faults"
  exit 1
}
puts "check_flow: clean"
