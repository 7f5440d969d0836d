# partitions in a row along the north margin; in the band the staging memory sits
# on the south edge west of the die's centre, leaving the reference pins east of it, with
# the test line buffer at the west end and the reference line buffer east of the pins;
# the band's memories face their pins north
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [$block dbuToMicrons [$core xMin]]
set core_lly [$block dbuToMicrons [$core yMin]]
set die_width [$block dbuToMicrons [[$block getDieArea] xMax]]
set die_height [$block dbuToMicrons [[$block getDieArea] yMax]]
set centre [expr {$die_width / 2}]
set site_width 0.48

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc find_macro {block master pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 904 "no instance of $master matches $pattern"
}

proc macro_width {inst} {
  return [[$inst getBlock] dbuToMicrons [[$inst getMaster] getWidth]]
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

for {set index 0} {$index < $::env(PARTITION_COUNT)} {incr index} {
  set inst [find_macro $block tde_glcm u_glcm$index]
  set pitch [expr {[macro_width $inst] + $::env(CHANNEL_WIDTH)}]
  set height [$block dbuToMicrons [[$inst getMaster] getHeight]]
  place $inst [expr {$::env(SIDE_MARGIN) + $index * $pitch}] [expr {$die_height - $::env(EDGE_MARGIN) - $height}] R0
}

set staging [find_macro $block $::env(STAGING_MASTER) u_ref_stage.*]
set staging_x [snap [expr {$centre - $::env(REF_PIN_SPAN) / 2 - [macro_width $staging]}] $core_llx $site_width]
place $staging $staging_x $core_lly MX

set test_buffer [find_macro $block $::env(LINEBUF_MASTER) u_linebuf_test.*]
place $test_buffer $core_llx $core_lly MX

set ref_buffer [find_macro $block $::env(LINEBUF_MASTER) u_linebuf_ref.*]
set ref_x [snap [expr {$centre + $::env(REF_PIN_SPAN) / 2 + $::env(MACRO_HALO) * 2}] $core_llx $site_width]
place $ref_buffer $ref_x $core_lly MX

# keep-outs: hard placement blockages over the band memories' halos
set halo [$block micronsToDbu $::env(MACRO_HALO)]
foreach inst [list $staging $test_buffer $ref_buffer] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# the clock hub in the middle of the band and the register block under the middle channel;
# a region is a box at half density, aspect times as wide as high, centred on (x, y) or hung from y
proc guide {block name pattern x y anchor aspect} {
  set insts {}
  set area 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend insts $inst
      set area [expr {$area + [$block dbuAreaToMicrons [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]]}]
    }
  }
  if {[llength $insts] == 0} {
    utl::warn FLW 905 "no cells match $pattern, so $name gets no region"
    return
  }
  set half_height [expr {sqrt($area / 0.5 / $aspect) / 2 + 10}]
  set half_width [expr {$half_height * $aspect}]
  if {$anchor eq "top"} {
    set y [expr {$y - $half_height}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$block micronsToDbu [expr {$x - $half_width}]] [$block micronsToDbu [expr {$y - $half_height}]] \
    [$block micronsToDbu [expr {$x + $half_width}]] [$block micronsToDbu [expr {$y + $half_height}]]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "%s: %d cells in %.0f x %.0f um around (%.0f, %.0f)" $name [llength $insts] \
    [expr {2 * $half_width}] [expr {2 * $half_height}] $x $y]
}

set band_top [expr {$::env(EDGE_MARGIN) + $::env(BAND_HEIGHT)}]
guide $block hub u_clkctl.* $centre [expr {($core_lly + $band_top) / 2}] centre 1
guide $block registers u_apb_regs.* $centre $band_top top 4
