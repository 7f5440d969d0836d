cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# cells only in the band: no rows in the channels, the margins or beside the partitions
set block [ord::get_db_block]
set band_top [$block micronsToDbu [expr {$::env(EDGE_MARGIN) + $::env(BAND_HEIGHT)}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $band_top} {
    odb::dbRow_destroy $row
  }
}
