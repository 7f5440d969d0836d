# written by scripts/fit_rc.py from 19779 routed nets of tde_glcm, tde_top and sign-off's typical extraction
# net capacitance within 35.4% for nine nets in ten, resistance within 0.6%

# every corner: capacitance times 1.0
set_layer_rc -layer Metal2 -resistance 4.41934E-04 -capacitance 1.29169E-04
set_layer_rc -layer Metal3 -resistance 4.49047E-04 -capacitance 1.84781E-04
set_layer_rc -layer Metal4 -resistance 4.29657E-04 -capacitance 1.19230E-04
set_layer_rc -layer Metal5 -resistance 4.44002E-04 -capacitance 1.76171E-04
set_layer_rc -layer TopMetal1 -resistance 1.32126E-05 -capacitance 1.03276E-04
set_layer_rc -via Via1 -resistance 2.0000E-02
set_layer_rc -via Via2 -resistance 2.0000E-02
set_layer_rc -via Via3 -resistance 2.0000E-02
set_layer_rc -via Via4 -resistance 2.0000E-02
set_layer_rc -via TopVia1 -resistance 4.0000E-03
set_layer_rc -via TopVia2 -resistance 2.2000E-03
set_wire_rc -signal -resistance 4.37565E-04 -capacitance 1.58769E-04
set_wire_rc -clock -resistance 4.37565E-04 -capacitance 1.58769E-04

# slow: capacitance times 1.12
if {[sta::find_corner slow] ne "NULL"} {
  set_layer_rc -corner slow -layer Metal2 -resistance 4.41934E-04 -capacitance 1.44669E-04
  set_layer_rc -corner slow -layer Metal3 -resistance 4.49047E-04 -capacitance 2.06955E-04
  set_layer_rc -corner slow -layer Metal4 -resistance 4.29657E-04 -capacitance 1.33538E-04
  set_layer_rc -corner slow -layer Metal5 -resistance 4.44002E-04 -capacitance 1.97311E-04
  set_layer_rc -corner slow -layer TopMetal1 -resistance 1.32126E-05 -capacitance 1.15669E-04
  set_layer_rc -corner slow -via Via1 -resistance 2.0000E-02
  set_layer_rc -corner slow -via Via2 -resistance 2.0000E-02
  set_layer_rc -corner slow -via Via3 -resistance 2.0000E-02
  set_layer_rc -corner slow -via Via4 -resistance 2.0000E-02
  set_layer_rc -corner slow -via TopVia1 -resistance 4.0000E-03
  set_layer_rc -corner slow -via TopVia2 -resistance 2.2000E-03
  set_wire_rc -corner slow -signal -resistance 4.37565E-04 -capacitance 1.77821E-04
  set_wire_rc -corner slow -clock -resistance 4.37565E-04 -capacitance 1.77821E-04
}

# fast: capacitance times 0.88
if {[sta::find_corner fast] ne "NULL"} {
  set_layer_rc -corner fast -layer Metal2 -resistance 4.41934E-04 -capacitance 1.13669E-04
  set_layer_rc -corner fast -layer Metal3 -resistance 4.49047E-04 -capacitance 1.62607E-04
  set_layer_rc -corner fast -layer Metal4 -resistance 4.29657E-04 -capacitance 1.04923E-04
  set_layer_rc -corner fast -layer Metal5 -resistance 4.44002E-04 -capacitance 1.55030E-04
  set_layer_rc -corner fast -layer TopMetal1 -resistance 1.32126E-05 -capacitance 9.08832E-05
  set_layer_rc -corner fast -via Via1 -resistance 2.0000E-02
  set_layer_rc -corner fast -via Via2 -resistance 2.0000E-02
  set_layer_rc -corner fast -via Via3 -resistance 2.0000E-02
  set_layer_rc -corner fast -via Via4 -resistance 2.0000E-02
  set_layer_rc -corner fast -via TopVia1 -resistance 4.0000E-03
  set_layer_rc -corner fast -via TopVia2 -resistance 2.2000E-03
  set_wire_rc -corner fast -signal -resistance 4.37565E-04 -capacitance 1.39717E-04
  set_wire_rc -corner fast -clock -resistance 4.37565E-04 -capacitance 1.39717E-04
}
