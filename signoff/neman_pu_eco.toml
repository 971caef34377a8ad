include = ["signoff/neman_pu.limits.toml", "signoff/power_sources.toml"]
design = "$build/neman_pu/eco/design.json"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[vars]
build = "build"

[files]
synth = "$build/neman_pu/eco/synth/neman_pu.v"
def = "$build/neman_pu/eco/final/neman_pu.def"
gds = "$build/neman_pu/eco/final/neman_pu_filled.gds"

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
reason = "flip-flops become scan flip-flops after the floorplan and are stitched into chains after global placement, so the RTL ties the scan outputs low; the ECO's flip-flops join those chains"

[decks]
extra_rules = true

# the base layout's outline
[[goal]]
figure = "die_width_um"
min = 1158.7
max = 1158.75

[[goal]]
figure = "die_height_um"
min = 1855.95
max = 1856.0

# at most 300 cells added or moved, split between the two figures
[[goal]]
figure = "cells_added"
max = 285

[[goal]]
figure = "cells_moved"
max = 15

[frozen]
start = "$build/neman_pu/final/neman_pu.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["g_seed_*.u_seed_accumulator.seed_saturated_reg", "g_seed_*.u_seed_accumulator.held_saturated_reg",
          "_35610_", "_35611_", "_35612_", "_35613_", "_35627_", "_35628_", "_35642_", "_35643_", "_35644_",
          "_35659_", "_35677_", "_35693_",
          "u_event_store.read_data_65_reg", "rebuffer15218"]
reason = "the twelve flag flip-flops join the accumulators' clock leaves; the twelve gates listed by number formed the base revision's threshold pass and drive nothing once the patch has taken over their loads, so the patch removes them; the last two were resized by the patch's setup repair and moved by at most a few sites"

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
