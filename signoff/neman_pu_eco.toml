include = ["signoff/neman_pu.limits.toml", "signoff/power_sources.toml", "$build/neman_pu/eco/frozen_except.toml"]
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

# at most 300 cells added, moved, removed or resized; the base cells that eco/changes.txt allows to
# change are the six gates of the threshold pass, all removed
[[goal]]
figure = "cells_added"
max = 294

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[frozen]
start = "$build/neman_pu/final/neman_pu.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the twelve flag flip-flops join the accumulators' clock leaves; the only base cells that the ECO changes are the gates of the base revision's threshold pass, which drive nothing once the patch has taken over their loads and are removed; eco/changes.txt lists them by the nets that they drive, the ECO script stops on any other change of a base cell and writes frozen_except.toml of its build from the list, with the gates by their names in that build, and the goals on added, removed, resized and moved cells bound the rest"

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

# The ECO's own proof (make equivalence-eco), shown failing at every sign-off run: the base revision's
# final netlist stands in the copy for the ECO's, and lacks the saturation logic of the ECO's sources.
[[fault]]
name = "eco_netlist_without_eco"
build = "cp build/neman_pu/final/neman_pu.v build/neman_pu/eco/final/neman_pu.v"
command = "make -o build/neman_pu/eco/final/neman_pu.gds equivalence-eco THREADS=4"
says = "equivalence: functional differs"
needs = ["$build/neman_pu/final/neman_pu.v", "$build/neman_pu/eco/final/neman_pu.v", "$build/neman_pu/eco/synth/stages/*.v"]
