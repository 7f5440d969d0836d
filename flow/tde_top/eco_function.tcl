# Mapping of release 1.2's function change onto release 1.1's final top. The run record
# of the change gives each hop's length and load, and why the registers are where they are.

# spare gates: role, cluster, cell, input pins and nets, output pin and net
set spare_gates {
  first_rows        7 sg13g2_nor2_1  {A _08102_ B _08109_}                           Y eco_first_column_rows
  beat5_n           7 sg13g2_inv_1   {A {u_pix_in.s2_beat[5]}}                       Y eco_beat5_n
  later_beat        7 sg13g2_nand2_1 {A eco_first_column_rows B eco_beat5_n}         Y eco_later_beat
  later_beat_south  7 sg13g2_buf_1   {A eco_later_beat}                              X eco_later_beat_south
  flag1_fold        7 sg13g2_a21o_1  {A1 spare_flop_1_0__q A2 eco_later_beat B1 eco_saturated} X eco_flag1_fold
  flag1_next        7 sg13g2_mux2_1  {S net27216 A0 spare_flop_1_0__q A1 eco_flag1_fold} X eco_flag1_next
  flag0_fold        3 sg13g2_a21o_1  {A1 spare_flop_0_0__q A2 eco_later_beat_west B1 eco_saturated} X eco_flag0_fold
  flag0_next        3 sg13g2_mux2_1  {S net27216 A0 eco_flag0_fold A1 spare_flop_0_0__q} X eco_flag0_next
  flag0_east        0 sg13g2_buf_1   {A eco_flag0_relay}                             X eco_flag0_east
  flag1_east_n      0 sg13g2_inv_1   {A spare_flop_2_0__q}                           Y eco_flag1_east_n
  flag1_east        0 sg13g2_inv_1   {A eco_flag1_east_n}                            Y eco_flag1_east
  id_bit1           0 sg13g2_a21o_1  {A1 net29969 A2 net29969 B1 eco_tag_bit1}     X _00937_
  flag_select       6 sg13g2_mux2_1  {S u_desc.slot A0 spare_flop_3_0__q A1 spare_flop_4_0__q} X eco_flag_selected
  word56_n          6 sg13g2_nor2_1  {A eco_word56_old B net27926}                   Y eco_word56_n
  word56            6 sg13g2_inv_1   {A eco_word56_n}                                Y _02725_
  word57_old_n      6 sg13g2_inv_1   {A eco_word57_old}                              Y eco_word57_old_n
  word57            6 sg13g2_nand2_1 {A eco_word57_old_n B _01544_}                  Y _02549_
  word35            4 sg13g2_a21o_1  {A1 net27926 A2 spare_flop_6_0__q B1 eco_word35_old} X _02248_
}

# spare flip-flops: chain, data input net
set spare_flops {
  0 eco_flag0_next
  1 eco_flag1_next
  2 spare_flop_1_0__q
  3 eco_flag0_east
  4 eco_flag1_east
  6 eco_flag_selected
}

# New cells where no wiring on the spares reaches: name, cell, place in um, pins and nets.
# The saturation decode takes the quantizer's two 5-input gates, whose drive reaches no
# spare, and two buffers carry signals over stretches that no spare cell bridges.
set new_cells {
  eco_saturated_gate  sg13g2_a21o_2 {975 292}  {A1 _07833_ A2 net27192 B1 _07794_ X eco_saturated}
  eco_later_beat_buffer sg13g2_buf_2 {1210 222} {A eco_later_beat_south X eco_later_beat_west}
  eco_flag0_buffer    sg13g2_buf_2  {1400 230} {A spare_flop_0_0__q X eco_flag0_relay}
}

# drivers whose nets the change takes over, whose outputs move to a net of their own
set moved_drivers {
  _14260_    Y eco_word56_old
  _14084_    Y eco_word57_old
  _13783_    Y eco_word35_old
  remap30390 X eco_tag_bit1
}

# bit 0 of ID loses its term of the ID address: the input goes to the nearest tie-low cell
set tied_inputs {
  _12446_ B1
}
