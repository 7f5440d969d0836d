source [file join [file dirname [info script]] read_layout.tcl]
read_layout

# the layout's own netlist, so that it names every cell and net of its parasitics
set fill [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isFiller] ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells $fill [required NETLIST]
puts "netlist: [setting NETLIST], without [join $fill {, }]"
