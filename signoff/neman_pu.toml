include = ["signoff/neman_pu.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[vars]
build = "build"

[files]
synth = "$build/neman_pu/synth/neman_pu.v"
def = "$build/neman_pu/final/neman_pu.def"
gds = "$build/neman_pu/final/neman_pu_filled.gds"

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

[decks]
extra_rules = true

# outline fixed at RTL freeze from the frozen netlist's area at 52%
[[goal]]
figure = "die_width_um"
min = 1158.7
max = 1158.75

[[goal]]
figure = "die_height_um"
min = 1855.95
max = 1856.0

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, asserted at once and released through the two-stage synchronizer in reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n drives the internal reset directly past the synchronizer, and it is held high while the chains shift"
