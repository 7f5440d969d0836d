# u_glcm3 moved 20 um east, which widens its channel to 60 um, and a buffer left in the
# channel between u_glcm0 and u_glcm1
set block [ord::get_db_block]
set partition [$block findInst u_glcm3]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + [$block micronsToDbu 20]}] $y

set west [[$block findInst u_glcm0] getBBox]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] channel_case]
$buffer setLocation [expr {[$west xMax] + [$block micronsToDbu 15]}] [expr {[$west yMin] + [$block micronsToDbu 500]}]
$buffer setPlacementStatus PLACED
