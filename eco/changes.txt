# the ECO's changes to the base layout, a kind and a name on each line
# A base cell is named by the kept net that it drives, since synthesis numbers the cells anew in every
# build. The new flip-flops go by their names in the RTL.

# threshold pass of each seed, whose loads the patch's own gates take over
removed u_jet_builder.jet_over[0]
removed u_jet_builder.jet_over[1]
removed u_jet_builder.jet_over[2]
removed u_jet_builder.jet_over[3]
removed u_jet_builder.jet_over[4]
removed u_jet_builder.jet_over[5]

# saturation flags
added g_seed_*.u_seed_accumulator.seed_saturated_reg
added g_seed_*.u_seed_accumulator.held_saturated_reg
