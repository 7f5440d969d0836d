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

# the top's memories, for the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Feature values stay below 2^24 in the low half of a word and below 2^28 in the
# high half (the largest are energy and homogeneity of 4,032 counts), so those
# bits of every feature word are zero and are tied off.
[[allow]]
what = "constant_output"
names = ["feat_data[24]", "feat_data[25]", "feat_data[26]", "feat_data[27]", "feat_data[28]", "feat_data[29]", "feat_data[30]", "feat_data[31]", "feat_data[60]", "feat_data[61]", "feat_data[62]", "feat_data[63]"]
reason = "feature values never reach those bits, so the format's high bits are tied to zero"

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

# the kit's density rules, on the GDS with its fill
[decks]
density = true
