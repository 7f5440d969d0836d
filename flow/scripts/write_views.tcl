# a level's abstract from its final database
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# what the abstract holds, by edge and layer
set die [$block getDieArea]
set sides {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side inside
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      }
      set kind [expr {[$bterm getSigType] in {POWER GROUND} ? [$bterm getName] : "signal"}]
      dict incr sides "$kind $side [[$box getTechLayer] getName]"
    }
  }
}
dict for {key count} $sides {
  lassign $key kind side layer
  if {$kind eq "signal"} {
    puts "pins: $side $layer $count"
  } else {
    puts "supply: $kind $side $layer $count"
  }
}
set file [open $::env(VIEWS_LEF)]
set text [read $file]
close $file
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
  utl::error FLW 922 "the abstract has no obstructions"
}
set layers [lmap {line layer} [regexp -all -inline {LAYER (\S+) ;} $obstructions] { set layer }]
puts "obstructions: [join $layers { }]"
