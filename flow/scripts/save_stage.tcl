# each stage's database also as DEF and Verilog, for the open tools and the equivalence check
read_db $::env(ODB)
write_def $::env(DEF)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $::env(VERILOG)
