add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the north-south TopMetal1 straps, which are the supply pins; a VDD strap every
# GRID_PITCH from 10 um inside the west edge, VSS halfway between, so that the top's
# TopMetal2 straps lie over them in every partition
set block [ord::get_db_block]
set core_llx [$block dbuToMicrons [[$block getCoreArea] xMin]]
set strap_width 6.0
set strap_offset [expr {10.0 - $strap_width / 2 - $core_llx}]
set strap_spacing [expr {$::env(GRID_PITCH) / 2.0 - $strap_width}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $::env(GRID_PITCH) \
  -spacing $strap_spacing -offset $strap_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# banks: east-west Metal5 straps across their north-south Metal4 supply pins
define_pdn_grid -name banks -macro -cells $::env(BANK_MASTER) -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -starts_with POWER
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
