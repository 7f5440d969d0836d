# The abstract writer counts fill as an obstruction, and one over the whole partition on
# TopMetal2 keeps the top's straps off it, so the views' copy of the database drops that
# layer's fill. The fill lies only in the lanes between the top's straps, 3.1 um clear of
# them, and the top's DRC reads both in the GDS.
read_db $::env(VIEWS_DB)
set removed 0
foreach fill [[ord::get_db_block] getFills] {
  if {[[$fill getTechLayer] getName] eq "TopMetal2"} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "views: $removed TopMetal2 fill pieces left out of the abstract"
write_db $::env(VIEWS_DB)
