include = "signoff/tde_glcm.limits.toml"
design = "designs/tde_glcm.json"

[vars]
flow = "build/flow/tde_glcm"

[files]
synth = "build/synth/tde_glcm/synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tde_glcm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tde_glcm.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tde_glcm.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tde_glcm.bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Port budgets from the top's floorplan, against the mean clock arrival at the
# partition's registers. Scan ports and scan_en come straight from the top's
# pins, so they carry the tester's budget and the band's buffers.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
