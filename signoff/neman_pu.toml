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

# placed cells of the base, antenna diodes included (release 1.1 had 47,785)
[[goal]]
figure = "placed_cells"
max = 45000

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

# The own proof of the final netlist (make equivalence-final), shown failing at every sign-off run: two
# output drivers trade ports in the copy's final netlist, which the proof must find not equivalent.
[[fault]]
name = "final_outputs_swapped"
build = "sed -i -e 's/\\.X(out_data\\[5\\]));/.X(swapped_out_data_5));/' -e 's/\\.X(out_data\\[6\\]));/.X(out_data[5]));/' -e 's/\\.X(swapped_out_data_5));/.X(out_data[6]));/' build/neman_pu/final/neman_pu.v"
command = "make -o build/neman_pu/final/neman_pu.gds equivalence-final THREADS=4"
says = "equivalence: functional differs"
needs = ["$build/neman_pu/final/neman_pu.v", "$build/neman_pu/synth/stages/*.v"]
