# die from the partition's abstract: four partitions in a row over the band, with plain
# channels between them, side margins east and west and edge margins north, south and
# between the partitions and the band
set block [ord::get_db_block]
set partition [[ord::get_db] findMaster tde_glcm]
set partition_width [$block dbuToMicrons [$partition getWidth]]
set partition_height [$block dbuToMicrons [$partition getHeight]]
set count $::env(PARTITION_COUNT)
set side $::env(SIDE_MARGIN)
set edge $::env(EDGE_MARGIN)

set width [expr {2 * $side + $count * $partition_width + ($count - 1) * $::env(CHANNEL_WIDTH)}]
set height [expr {3 * $edge + $::env(BAND_HEIGHT) + $partition_height}]

# core on the row grid and just around the margins, so that it holds the partitions whole
set site_width 0.48
set row_height 3.78
set core_west [expr {floor($side / $site_width) * $site_width}]
set core_east [expr {$core_west + ceil(($width - $side - $core_west) / $site_width - 1e-6) * $site_width}]
set core_south [expr {floor($edge / $row_height) * $row_height}]
set core_north [expr {$core_south + ceil(($height - $edge - $core_south) / $row_height - 1e-6) * $row_height}]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $core_west $core_south $core_east $core_north]
puts [format "die %.0f x %.0f um for partitions of %.0f x %.0f um" $width $height $partition_width $partition_height]

source [file join [file dirname [info script]] .. scripts floorplan_repair.tcl]
