include = "signoff/neman_pu.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[vars]
build = "build"

[files]
synth = "$build/neman_pu/synth/neman_pu.v"
def = "$build/neman_pu/final/neman_pu.def"
gds = "$build/neman_pu/final/neman_pu.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched into chains after global placement, so the RTL ties the scan outputs low"
