include = "signoff/tde_top.limits.toml"
design = "eco/tde_top.json"

[vars]
flow = "build/flow/tde_top"
glcm = "build/flow/tde_glcm"
# the top after the function change of release 1.2, on release 1.1's final top
layout = "eco_function/6_final"

[files]
# the patched RTL, synthesized
synth = "build/synth/tde_top_eco/synth.v"
def = "$flow/$layout.def"
gds = "$flow/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/tde_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tde_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tde_top.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tde_top.bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# the partition's views, one corner a session
[[macro]]
name = "tde_glcm"
lef = "$glcm/tde_glcm.lef"
gds = "$glcm/6_final.gds"
lib = { slow = "$glcm/tde_glcm_slow.lib", typical = "$glcm/tde_glcm_typ.lib", fast = "$glcm/tde_glcm_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through tde_rst_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so that the tester drives every reset pin from the port"

[[crossing]]
scheme = "other"
from = ["u_rst_sync_core.stage2"]
to = ["u_clkctl.frame_toggle"]
modes = ["func", "bist"]
reason = "the core reset clears the shift frame toggle, whose clock tclk runs only in shift mode, where the reset comes from its pin"

# The partition ties these feature bits to zero, so its timing view has no arc for them.
[[crossing]]
scheme = "static"
from = ["u_glcm*.feat_data[24]", "u_glcm*.feat_data[25]", "u_glcm*.feat_data[26]", "u_glcm*.feat_data[27]", "u_glcm*.feat_data[28]", "u_glcm*.feat_data[29]", "u_glcm*.feat_data[30]", "u_glcm*.feat_data[31]", "u_glcm*.feat_data[60]", "u_glcm*.feat_data[61]", "u_glcm*.feat_data[62]", "u_glcm*.feat_data[63]"]
reason = "feature bits above the widest value of each half word, tied to zero inside the partition"

# APB and shift frame crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_config.request", "u_apb_regs.u_config.acknowledge", "u_apb_regs.u_status.request", "u_apb_regs.u_status.acknowledge",
        "u_apb_regs.apb_up", "u_apb_regs.core_init*", "u_clkctl.frame_toggle"]
reason = "handshake requests and acknowledges, the domains' state flags and the shift frame toggle, each into tde_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_config.hold", "u_apb_regs.u_status.hold"]
reason = "handshake data, held from the request until the acknowledge returns and taken on the synchronized request"

# APB transfers are word-aligned, and no register is wider than 16 bits
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the byte address bits of word-aligned accesses and the upper half of the write data, which no register holds"

# the kit's extra DRC rules run on one core each, and the top is far over 10,000 cells
[decks]
extra_rules = false
# the kit's density rules, on the GDS with its fill
density = true

# Release 1.1's final top is the start. Three cells were added where no spare reaches
# (the run record of the change gives the hops), so the base layers change; the placement
# of every other cell, the pins, the outline and the clock tree stay, and so does
# TopMetal2 with its vias. The router moved two wires of neighbouring nets on TopMetal1.
[frozen]
start = "build/flow/tde_top/eco/6_final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal2", "TopVia2"]

# faults in the new logic, planted in the patched copy of the sources
[[fault]]
name = "eco_flag_ignores_high_byte"
build = "make eco-source && patch -p1 -d build/eco/src < tests/eco_faults/flag_ignores_high_byte.patch"
fails = "bench"

[[fault]]
name = "eco_flag_set_at_247"
build = "make eco-source && patch -p1 -d build/eco/src < tests/eco_faults/flag_set_at_247.patch"
fails = "bench"

[[fault]]
name = "eco_flag_never_cleared"
build = "make eco-source && patch -p1 -d build/eco/src < tests/eco_faults/flag_never_cleared.patch"
fails = "bench"

[[fault]]
name = "eco_flag_from_other_slot"
build = "make eco-source && patch -p1 -d build/eco/src < tests/eco_faults/flag_from_other_slot.patch"
fails = "bench"

[[fault]]
name = "eco_version_left_at_1"
build = "make eco-source && patch -p1 -d build/eco/src < tests/eco_faults/version_left_at_1.patch"
fails = "bench"
