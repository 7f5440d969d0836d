# each interface on its own edge; no pin under a band memory, whose pins face away from the edge
set block [ord::get_db_block]
set die_width [$block dbuToMicrons [[$block getDieArea] xMax]]
set band_bottom $::env(EDGE_MARGIN)
set band_top [expr {$::env(EDGE_MARGIN) + $::env(BAND_HEIGHT)}]

set excluded {}
set staging_east 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(STAGING_MASTER) || $master eq $::env(LINEBUF_MASTER)} {
    set box [$inst getBBox]
    set west [$block dbuToMicrons [$box xMin]]
    set east [$block dbuToMicrons [$box xMax]]
    lappend excluded -exclude [format "bottom:%.2f-%.2f" [expr {$west - $::env(MACRO_HALO)}] [expr {$east + $::env(MACRO_HALO)}]]
    if {$master eq $::env(STAGING_MASTER)} {
      set staging_east $east
    }
  }
}
set ::env(PLACE_PINS_ARGS) $excluded

# test pixels at the west end of the band, descriptor at the east end
set_io_pin_constraint -pin_names {pix_valid pix_ready pix_data[*]} -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names {desc_valid desc_ready desc_data[*] desc_last} -region right:$band_bottom-$band_top

# reference port on the south edge just east of the staging memory
set ref_west [expr {$staging_east + $::env(MACRO_HALO)}]
set ref_east [expr {$ref_west + $::env(REF_PIN_SPAN)}]
set_io_pin_constraint -pin_names {ref_valid ref_ready ref_data[*]} -region bottom:$ref_west-$ref_east

# APB on the north edge over the middle channel
set centre [expr {$die_width / 2}]
set apb {paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr irq pclk presetn}
set_io_pin_constraint -pin_names $apb -region top:[expr {$centre - 50}]-[expr {$centre + 50}]

# core and test clocks at the northeast corner, over the east margin that the clock trunk
# runs down
set margin_west [expr {$die_width - $::env(SIDE_MARGIN)}]
set_io_pin_constraint -pin_names {clk tclk} -region top:[expr {$margin_west + 20}]-[expr {$die_width - 5}]

# reset, test and scan on the south edge
set_io_pin_constraint -pin_names {rst_n test_mode scan_en scan_in[*] scan_out[*]} -region bottom:*
