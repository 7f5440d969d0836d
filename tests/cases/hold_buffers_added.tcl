# a hold repair gone wrong: 4,000 delay cells, about 65,000 um2, added to the level
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 4000} {incr index} {
  odb::dbInst_create $block $master hold_case_$index
}
