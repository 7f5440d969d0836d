add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# At this level TopMetal2 runs north-south over the partitions' TopMetal1 pins and TopMetal1
# east-west in the margins and the band, across their preferred directions. pdngen draws straps
# along a layer's direction, so the two are turned for the grid, and taps.tcl turns them back.
set tech [ord::get_db_tech]
[$tech findLayer TopMetal1] setDirection HORIZONTAL
[$tech findLayer TopMetal2] setDirection VERTICAL

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [$block dbuToMicrons [$core xMin]]
set core_lly [$block dbuToMicrons [$core yMin]]
set pitch $::env(GRID_PITCH)
set width $::env(TOP_STRAP_WIDTH)
set spacing [expr {$pitch / 2.0 - $width}]

# top metal first: a VDD strap over each partition VDD pin, 10 um inside the partition's west
# edge, and VSS halfway between; a ring in the margins; a pair of east-west straps along the
# band's north edge, in the margin that has no rows, 6 um above the band so that they clear
# the TopMetal1 pads of the rail stacks on its top row. An east-west TopMetal1 strap over the rows
# would cut every rail of the other net under it off its stacks, so the band has none inside.
set offset [expr {$::env(SIDE_MARGIN) + 10.0 - $width / 2 - $core_llx}]
set offset [expr {$offset - floor($offset / $pitch) * $pitch}]
set band_top [expr {$::env(EDGE_MARGIN) + $::env(BAND_HEIGHT)}]
set band_width 6.0

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 3.5
add_pdn_stripe -grid top -layer TopMetal2 -width $width -pitch $pitch -spacing $spacing \
  -offset $offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal1 -width $band_width -pitch [expr {2 * ($band_width + 2.0)}] -spacing 2.0 \
  -offset [expr {$band_top + 6.0 - $core_lly}] -starts_with POWER -number_of_straps 1 -extend_to_core_ring
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions: vias all along their TopMetal1 pins under the straps
define_pdn_grid -name partitions -macro -cells tde_glcm -starts_with POWER
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# band memories: east-west Metal5 straps across their north-south Metal4 supply pins
define_pdn_grid -name memories -macro -cells [list $::env(STAGING_MASTER) $::env(LINEBUF_MASTER)] -starts_with POWER
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -starts_with POWER
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal2}
pdngen

# Then the rails, stacked up to TopMetal2 where no TopMetal1 strap of the other net lies above.
# In one grid with the TopMetal1 straps pdngen makes no stack from Metal1 to TopMetal2 at all,
# so the rails are a second grid on the straps already built.
pdngen -reset
define_pdn_grid -name rails -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid rails -layer Metal1 -width 0.44 -followpins
add_pdn_connect -grid rails -layers {Metal1 TopMetal2}
define_pdn_grid -existing
