Neman-PU integration notes
==========================

Neman-PU is handed to the chip as one hard block in IHP SG13G2, top cell neman_pu, 1,158.72 µm wide and
1,855.98 µm tall, and the chip places four of them, one for each slice. The event words enter on the west
edge, the jets leave on the east edge, and the clock enters at the south-west corner, where the chip's clock
spine ends. Eight SRAMs stand in a stack against the north edge, and the logic fills the south region below
them (*Neman-PU plan*, section Floorplan). The block comes in two revisions, the base and the saturation
ECO, which share the outline, the pins and the abstract. The figures below come from run R24, the clean
build of both revisions at the release 1.3 commit, which signed off both, unless another run is named. Its
sign-off figures equal those of run R22 at the commit before, whose layouts are those of run R21's build
byte for byte.

Outline and pins
----------------

The die has its origin at the lower left corner, and the core is inset by 7.68 µm at the sides and 7.56 µm
at the top and bottom. The final DEF holds 346 signal pins, each a 0.2 µm by 0.72 µm rectangle at the die
edge, and the two supply pins.

=====  =======  =====  ================================================================  ====================
edge   layer    count  pins, in order                                                    position (µm)
=====  =======  =====  ================================================================  ====================
west   Metal3   260    in_valid, in_sof, in_cfg, in_ready, in_data[0] to in_data[255]    y 20.16 to 1,033.20
east   Metal3   66     out_valid, out_last, out_data[0] to out_data[63]                  y 20.16 to 1,033.20
south  Metal2   20     clk, rst_n, test_mode, scan_en, then scan_in[k] and scan_out[k]   x 20.16 to 1,083.84
north  none     0      none
=====  =======  =====  ================================================================  ====================

The west pins are about 3.9 µm apart and the east pins about 15.6 µm apart, ending 20 µm below the halo of
the SRAM stack. On the south edge clk, rst_n, test_mode and scan_en stand at x = 20.16, 39.84, 60.00 and
80.16 µm, and scan_in[k] and scan_out[k] stand 20 µm apart at the middle of the k-th eighth of the rest of
the edge. VDD and VSS are pins on TopMetal1, each made of 23 vertical straps 4 µm wide from about 7 µm to
1,849 µm. The VSS straps are centred at x = 17.68 µm plus multiples of 50 µm and the VDD straps 25 µm east
of them.

Clock
-----

The clock enters on clk, a Metal2 pin on the south edge 20.16 µm from the south-west corner, in both modes.
A trunk of sg13g2_buf_16 buffers takes it across the south region and up the strips beside the SRAM stack to
12 taps (*Neman-PU plan*, section Clock structure). The chip balances the end of its spine against the
figures below, from the clock report (``make clock-report``) of run R27: late arrivals of the rising edge
with the 5% derate, on the sign-off's extraction of each corner (maximum RC with the kit's via resistance at
slow, minimum RC at fast), over 5,047 sinks including the eight SRAM clock pins. Insertion delay and skew
are taken with sg13g2_buf_4 driving clk, as the constraints drive it. The last column is the latest arrival
from an undriven clk pin, which is the late clock latency of the timing views of that corner (section Views):
the chip's own driver at clk takes the place of the difference.

======  ================  ===============  =========  ========================  ==================
corner  earliest arrival  insertion delay  skew       SRAM clock pins           latest, undriven
======  ================  ===============  =========  ========================  ==================
slow    1.988 ns          2.420 ns         0.432 ns   1.988 ns to 1.999 ns      2.363 ns
fast    0.871 ns          1.091 ns         0.220 ns   0.871 ns to 0.878 ns      1.070 ns
======  ================  ===============  =========  ========================  ==================

The specification limits insertion delay to 2.7 ns and skew to 0.6 ns at the slow corner, to match the
other slices. The SRAM clock pins are the earliest sinks: they are clocked about 0.3 ns ahead of the
registers at the slow corner and 0.1 ns at the fast corner, which is most of the skew, and no port sees
them. The Liberty views carry the tree as clock-tree paths at clk (section Views). The ECO revision keeps
the tree of the base, and with its new flip-flops the report gives 2.428 ns and 0.440 ns at the slow corner
(2.371 ns undriven) and 1.094 ns and 0.222 ns at the fast corner (1.074 ns undriven).

Port budgets
------------

The specification gives the element inputs an input delay of 3.6 ns, in_ready an output delay of 3.6 ns,
the jet outputs an output delay of 2.85 ns and the scan ports 30% of the period, each with a minimum of 0.
These budgets count from the mean clock arrival at the block's registers (*Neman-PU plan*, section Ports),
which the mode constraints express with a reference pin inside the block. A chip-level timer has no such pin,
so the hand-off SDC gives every port delay as a plain number against the clock at clk.

``flow/handoff_sdc.tcl`` finds these numbers on the final database for each mode and corner, in a timer
session with only that corner's libraries and the sign-off's RC of the corner. It takes every edge-triggered
register midway between its early and late arrival, macros and clock gates left out, and picks the one
nearest the mean as the reference. An input's late delay adds the reference's late arrival and its early
delay the early arrival, and an output's late delay takes off the early arrival and its early delay the late
one. The tree is about 1.29 ns faster at the fast corner than at the slow one, so each corner has its own
file, and the chip must time each corner with that corner's file. The table gives the base's reference and
the delays of mode func in run R24.

=============================  ==================================  ==================================  ==================================
mode func, base                slow, maximum RC                    typical, nominal RC                 fast, minimum RC
=============================  ==================================  ==================================  ==================================
reference register             u_output_stage.queue_word_11_1_reg  u_window_unit.column_sum_1_7_8_reg  u_jet_builder.jet_col_1_0_reg
arrival, early and late (ns)   2.0904, 2.3104                      1.3364, 1.4771                      0.9214, 1.0184
element inputs, max and min    5.910, 2.090                        5.077, 1.336                        4.618, 0.921
in_ready, max and min          1.510, −2.310                       2.264, −1.477                       2.679, −1.018
jet outputs, max and min       0.760, −2.310                       1.514, −1.477                       1.929, −1.018
scan_in, max and min           4.449, 2.090                        3.616, 1.336                        3.157, 0.921
scan_out, max and min          0.048, −2.310                       0.802, −1.477                       1.217, −1.018
=============================  ==================================  ==================================  ==================================

The element inputs are in_valid, in_sof, in_cfg and in_data, and the jet outputs out_valid, out_last and
out_data. In mode shift every input has the budget of 6 ns added to the reference's late arrival as its
maximum (8.310 ns slow, 7.477 ns typical, 7.018 ns fast) and the early arrival as its minimum, and every
output 6 ns less the early arrival as its maximum (3.910 ns slow, 4.664 ns typical, 5.079 ns fast) and the
negative late arrival as its minimum. rst_n has no port delay. It is bounded by a maximum delay from the pin, 3.564 ns
in mode func and 6 ns in mode shift, with hold cut (section Reset).

Output slacks taken with the hand-off SDC are lower than those of the block's own constraints by the clock
reconvergence credit. In the block the reference register shares part of the tree with the launching
register, and the timer removes the pessimism of the shared part. No receiver outside the block shares the
tree, so the hand-off SDC gets no such credit. Inputs get none in either set of constraints. ``make
view-check`` measures the credit as the difference of each port's worst slack with and without it, the same
for setup and hold. The table gives run R24's figures of mode func for the base. Mode shift gave the same at
each corner.

======  ==================  ===================================  ==================
corner  in_ready            out_valid, out_last, out_data        scan_out
======  ==================  ===================================  ==================
slow    140.1 ps            192.1 to 202.1 ps                    39.0 to 202.1 ps
typ     24.7 ps             24.7 ps                              24.7 to 80.2 ps
fast    61.5 ps             61.5 ps                              17.0 to 61.5 ps
======  ==================  ===================================  ==================

The credit depends on how much of the tree the reference shares with the launching register, so it changes
with the reference from corner to corner and from revision to revision. The ECO's credit was 140.2 ps on
in_ready and 192.0 ps on the jet outputs at the slow corner (scan_out 39.0 to 192.0 ps), 24.7 ps at the
typical corner and 61.5 ps at the fast corner (scan_out from 17.0 ps). Release 1.1 gave 39.3 ps at the slow
corner (run R10).

Power feed
----------

The block's grid has Metal1 rails, horizontal Metal5 straps and the vertical TopMetal1 straps that form its
supply pins (*Neman-PU plan*, section Power grid). The IR figures assume that the chip feeds it from
horizontal TopMetal2 straps, one for each net every 100 µm, with VDD at y = 25 µm plus multiples of 100 µm
and VSS 50 µm above. Each crossing with a TopMetal1 strap of the same net is a feed point, 437 on VDD (23
straps by 19 crossings) and 414 on VSS (23 by 18), which ``make power-sources`` writes from the routed DEF
into ``signoff/power_sources.toml``. A chip grid with sparser or shifted straps needs a new analysis.

=====  ===================  ==========================
rail   static drop          worst point (µm)
=====  ===================  ==========================
VDD    0.049% (0.59 mV)     150.72, 1,152.90
VSS    0.055% (0.66 mV)     979.20, 1,254.96
=====  ===================  ==========================

The analysis takes the activity of the sustained workload, which draws 67.41 mW at the typical corner, 29.27
mW of it in the SRAMs (81.1 mW and 34.6 mW in release 1.1). The sign-off holds the block alone to the
specification's 3% per rail from its feed points, and the drops of chip and block add. Where the chip holds
the whole path from its supply to the cells to 3%, the block's 0.055% leaves about 2.94% per rail to the
chip's network down to the TopMetal2 straps.

Layers over the block
---------------------

The block draws on Metal1 to Metal5 and TopMetal1. Signals are routed on Metal2 to Metal5, the clock trunk
and upper tree levels on Metal4 and Metal5 at twice the width and spacing, and TopMetal1 carries only the grid
(run R07 had no signal wire on Metal1 or TopMetal1, and the routing layers are set as they were then). TopMetal2 is the chip's over the whole outline. The
abstract obstructs Metal1 to TopMetal1 apart from the pins and has nothing on TopMetal2, where the chip runs
its straps and signals across the block. The TopVia2 cuts down to the block's TopMetal1 straps are the chip's.

Fill and density
----------------

The block's GDS carries its own metal and active fill. ``flow/fill.py`` adds it to the merged layout in one
cell, neman_pu_fill, placed once in the top cell, with its shapes on the kit's fill datatype. The fill stays
clear of the SRAM outlines, whose layout comes from the kit, and the active fill also stays clear of the
standard cells.
Metal1 to Metal5 keep 0.6 µm to 1.2 µm from their own metal, more than the kit requires, to add less
capacitance to the routing. TopMetal2 is left to the chip's fill.

The fill adds no shape to the database, so the sign-off's extraction does not see it. OpenROAD's own fill
objects are not extracted either, and fill drawn as ground wiring would make some 330,000 floating shapes
part of VSS in the hand-off database (run record *R20 fill in the extraction*). ``make fill-timing``
therefore times each revision with its fill as an own check. It copies the metal fill of the filled GDS into
a scratch copy of the final layout as boxes of VSS, extracts it with the sign-off's rules and factors, and
times setup and hold of both modes at the slow, typical and fast corners with the committed constraints,
each corner in a timer session of its own. Grounded fill bounds floating fill from above, so the setup
figures are the worst case. The active fill has no layer in the extraction's rules and is left out. The
check fails on a negative slack, a missing report or a line that it cannot read. Release 1.3's figures, from
run R24:

=====================  ================  ==============  ================  ==============
worst slack            base, no fill     base, fill      ECO, no fill      ECO, fill
=====================  ================  ==============  ================  ==============
func setup, slow       +0.189 ns         +0.050 ns       +0.213 ns         +0.066 ns
func setup, typ        +2.097 ns         +1.971 ns       +2.097 ns         +1.971 ns
func setup, fast       +2.531 ns         +2.453 ns       +2.531 ns         +2.453 ns
func hold, slow        +0.333 ns         +0.334 ns       +0.333 ns         +0.334 ns
func hold, typ         +0.181 ns         +0.186 ns       +0.181 ns         +0.182 ns
func hold, fast        +0.077 ns         +0.084 ns       +0.077 ns         +0.080 ns
shift setup, slow      +0.877 ns         +0.502 ns       +0.824 ns         +0.470 ns
shift setup, typ       +2.902 ns         +2.693 ns       +2.872 ns         +2.675 ns
shift setup, fast      +4.001 ns         +3.889 ns       +3.985 ns         +3.879 ns
=====================  ================  ==============  ================  ==============

Mode shift's hold equals mode func's at each corner. At the typical and fast corners setup is bound by the
input ports ``in_sof`` and ``in_valid`` into ``u_input_stage.window_enable_reg``, which keep about 2 ns.

The fill costs the read bus most: the base's worst path, from ``u_event_store.read_data_82_reg`` to
``band_sum_70``, loses 0.139 ns, and the ECO's flag paths and band sums about 0.15 ns, which the ECO's repair
margin of 0.2 ns covers (*Neman-PU plan*, section Saturation ECO). Mode shift's worst path is the 6 ns bound
from rst_n over the reset trunk, which loses 0.37 ns. Hold rises by less than 7 ps at every corner,
since the clock's own wires slow with the fill. In release 1.2 the base kept +0.064 ns with the fill and
the ECO fell to −0.087 ns. Since both revisions keep positive slack with the fill at every corner and mode,
the fill itself was not changed, and no keep-out around the read bus or the clock nets was needed.

The fill adds 44.3 pF to the base's nets at the slow corner, 1.31 pF of it on the 363 nets of the read bus
(the read registers' and their buffers'), 3.01 pF on the 1,335 clock nets and 40.0 pF on the rest. No net
gains more than 72 fF (in_valid, a long net along the west edge). By layer of the fill alone, Metal3 adds
10.6 pF, Metal4 9.8 pF, Metal5 8.2 pF, Metal2 7.9 pF, TopMetal1 5.4 pF and Metal1 3.1 pF. The ECO's figures
are within 2% of these.

The table gives the density of each layer of the base in run R24 from ``flow/density_report.py``, globally and
in the kit's windows of 800 µm, against the kit's rules. The ECO revision's figures differ by less than 1.4
points, its lowest window being Metal5's at 33.74%.

=========  ==========  ===================  =================  ===================
layer      global      rule                 windows            rule in a window
=========  ==========  ===================  =================  ===================
Activ      37.52%      35% to 55%           35.44% to 40.46%   25% to 65%
GatPoly    23.26%      at least 15%
Metal1     43.22%      35% to 60%           42.16% to 44.48%   25% to 75%
Metal2     44.52%      35% to 60%           39.16% to 47.79%   25% to 75%
Metal3     44.22%      35% to 60%           38.46% to 46.97%   25% to 75%
Metal4     42.86%      35% to 60%           34.92% to 49.02%   25% to 75%
Metal5     42.74%      35% to 60%           35.11% to 48.25%   25% to 75%
TopMetal1  39.60%      25% to 70%
TopMetal2  0.00%       25% to 70%, chip's
=========  ==========  ===================  =================  ===================

TopMetal2 is empty in the block, so the chip's fill and straps must bring it to the kit's 25%.

The block's sign-off runs the kit's main and extra DRC rules on the filled GDS, but not its density rules.
Those rules hold a whole die, TopMetal2's global density among them, and the block is not one. The chip runs
them on its own GDS with the block inside, and ``flow/density_report.py`` measures the layers that the block
draws so that the chip can plan its fill. Every one of them meets the kit's global and window rules in
run R24, on both revisions.

Scan and test mode
------------------

=============  ======================  ==============================
port           mode func               mode shift
=============  ======================  ==============================
clk            clk_core, 7.128 ns      scan_clk, 20 ns
test_mode      0                       1
scan_en        0                       1
rst_n          functional reset        held high
scan_in[7:0]   budget 2.138 ns         budget 6 ns
scan_out[7:0]  budget 2.138 ns         budget 6 ns
=============  ======================  ==============================

Mode shift clocks the same clk pin as scan_clk at 20 ns (50 MHz), and there is no separate test clock. The
eight chains run from scan_in[k] to scan_out[k], balanced to within one flip-flop at about 630 a chain,
and a load takes about 12.6 µs. The two reset synchronizer flip-flops are kept off the chains, and with
scan_en high every clock gate is open. The chains are stitched after global placement and put in clock-leaf
order after the tree, which is why the RTL ties scan_out low, and the scan shift simulation checks every
chain on the final netlist.

Reset
-----

rst_n is asynchronous and active low. It asserts the internal reset at once, and the synchronizer releases
it at the second rising edge of clk after rst_n rises. in_ready rises at the third edge and is low while
the reset is asserted, so no transfer is accepted in reset (*Neman-PU interface*, section Reset and modes).
In mode func rst_n reaches only the two synchronizer flip-flops, and its path is bounded to half the period
(3.564 ns) from the pin. With test_mode high, rst_n drives the internal reset directly and must be held high
while the chains shift. When test_mode falls, the internal reset is asserted and released two edges later,
so leaving test mode starts the block from reset.

rst_n clears in_ready, out_valid, out_last and out_data as soon as it falls, at no edge of clk. The merger
and the link receivers must therefore be reset with the slice, or ignore its ports from rst_n falling until
in_ready rises. A train cut by a reset ends without out_last.

Saturation ECO revision
-----------------------

The ECO revision adds saturation handling (*Neman-PU plan*, section Saturation ECO). A jet whose seed
element has EM or hadronic ET at 255 reports ET 0xFFFF, unsubtracted, and passes the threshold. No port is
added, removed or moved. A train starts at the base's edge but also carries every saturated jet that the
threshold would have dropped, so the train can have more beats than the base's and out_valid and out_last
differ with it, with still at most ceil(SEEDS / 2) jet beats an event.

Macros, clock tree, power grid, pins and outline are frozen, and the abstract LEFs of the two revisions are
identical byte for byte. In run R24 the patch on the routed base added 240 cells: 12 sg13g2_sdfrbp_1 flag
flip-flops, 198 gates, among them 16 sg13g2_buf_4 that drive the flags to the accumulators and 14 fan-out
buffers, and 30 cells of setup repair. No base cell was resized or moved, and the patch removed the 6 gates of
the base's threshold pass that it left without loads, which ``eco/changes.txt`` allows. The flag flip-flops
join the accumulators' clock leaves, which then carry up to 8 sinks, their scan-enable leaves, which carry up
to 8 loads, and the scan chains, which grow to 631 or 632 flip-flops.

============================================  ===================================  ====================================
slow corner, run R27                          base                                 ECO
============================================  ===================================  ====================================
reference register of the hand-off SDC        u_output_stage.queue_word_11_1_reg   u_output_stage.queue_word_11_17_reg
mean register arrival                         2.2004 ns                            2.2017 ns
maximum input delay of in_data                5.910 ns                             5.912 ns
maximum output delay of out_data              0.760 ns                             0.758 ns
clock latency of the Liberty, early and late  1.747 ns, 2.363 ns                   1.748 ns, 2.371 ns
insertion delay and skew, clock report        2.420 ns, 0.432 ns                   2.428 ns, 0.440 ns
latest arrival from an undriven clk pin       2.363 ns                             2.371 ns
============================================  ===================================  ====================================

Views
-----

``make views`` writes the views of both revisions, in ``build/neman_pu/views`` and ``build/neman_pu/eco/views``.

====================================  ========================================================================
file                                  contents
====================================  ========================================================================
neman_pu.gds                          layout with the kit's cells and the SRAM layout merged, and the fill
neman_pu.lef                          abstract, with pins, supply straps, antenna data and obstructions
neman_pu.func.slow.lib (typ, fast)    timing models neman_pu_func_slow, _typ and _fast of mode func
neman_pu.shift.slow.lib (typ, fast)   timing models neman_pu_shift_slow, _typ and _fast of mode shift
neman_pu.func.slow.sdc (typ, fast)    hand-off constraints of mode func with each corner's port delays
neman_pu.shift.slow.sdc (typ, fast)   hand-off constraints of mode shift with each corner's port delays
neman_pu.v                            final netlist
neman_pu.slow.spef (typ, fast)        parasitics, the capacitance unit carrying the corner's factor
====================================  ========================================================================

Each corner is written in a timer session with only that corner's libraries loaded: slow (1.08 V, 125 C),
typical (1.2 V, 25 C) and fast (1.32 V, −40 C, SRAM view at −55 C), for both modes. The wires are extracted
once from the final DEF with the kit's technology LEF and nominal rules, in OpenROAD as the sign-off extracts
them, and the SPEF's capacitance unit is rewritten to the sign-off's RC of each corner, 1.12 PF for maximum
RC at the slow corner, 1 PF at the typical and 0.88 PF for minimum RC at the fast corner. The SPEF therefore
equals the sign-off's extraction apart from its header. Up to release 1.2 the views took the router's own
extraction, whose database carries a tenth of the kit's via resistance. The SPEF and the Liberty views made
from it leave out the fill (section Fill and density), coupling below 0.1 fF, which the extraction grounds,
and the SRAMs' inner wiring, which their Liberty covers. Each timing model is written from the hand-off SDC of its mode and corner with a propagated clock and
without the port drivers, and the abstract in the typical session of mode func. The Liberty gives delays
without derates, which the chip's timer applies to the block's arcs as to any cell, and checks with the
block's derates counted. Clock uncertainty and the port drivers are left to the chip, so the clock-tree paths
start at the pin with an ideal transition.

The views of mode shift give the setup and hold of scan_in against clk, the clock to scan_out and the clock
latency of the shift clock, which runs on the same tree. They differ from those of mode func only at rst_n,
which drives the internal reset directly in test mode (section Scan and test mode). scan_in reaches the
scan flip-flops' scan inputs in both modes, because case analysis on scan_en does not disable a flip-flop's
scan-input checks, so mode func's views also carry scan_in's arcs.

``make view-check`` holds the views to the layout. It compares the abstract's size, the shapes of every pin
and the cover of every wiring layer with the DEF. For each mode and corner it times the block in sessions of
its own on that corner's SPEF. It compares the Liberty's setup and hold at every input, its late and early
clock to output at every output, and its clock latency, with the block timed from the hand-off SDC. It then
times every port with the mode's own constraints, whose port delays count from a register inside the
block, and with the hand-off SDC of that corner, and compares each port's worst setup and hold slack, with
the reconvergence credit left out of the first. Every difference must lie within 5 ps. In run R24 both
revisions passed, with 348 pins matched and 2,056 figures compared in each view of mode func and 2,057 in each
of mode shift. The table gives the largest difference of the base revision's views from the block in each
class, which is the same in mode shift at each corner.

======  ========  ========  ============  =============  ==============  =========================
corner  setup     hold      output, late  output, early  port slacks     clock latency (block)
======  ========  ========  ============  =============  ==============  =========================
slow    +0.01 ps  +0.01 ps  +1.87 ps      −2.58 ps       0.00 ps         1.747 ns, 2.363 ns
typ     +0.01 ps  +0.01 ps  +1.18 ps      −1.97 ps       0.00 ps         1.112 ns, 1.530 ns
fast    +0.01 ps  +0.01 ps  +0.84 ps      −0.98 ps       0.00 ps         0.770 ns, 1.070 ns
======  ========  ========  ============  =============  ==============  =========================

The check fails as it should on port delays of the wrong corner. With the slow corner's hand-off SDC in
place of the fast one's, every one of the 342 timed ports failed at the fast corner in setup and in hold.
The slow file gave the inputs' hold and the outputs' setup 1.102 ns too much slack (in_cfg's hold: 1.2275 ns
against 0.1253 ns with the block's own constraints), and the other check 1.218 ns too little. With mode func's Liberty in place of mode shift's at the slow
corner, rst_n's setup failed (−1.187 ns in the view, 1.921 ns in the block). Earlier it failed on a doctored
Liberty arc and a moved LEF pin.

What was not checked
--------------------

- The views are compared with the timer that wrote them, not with the sign-off's timer, so a fault shared by
  its model writer and its analysis would pass.
- The Liberty gives rst_n a setup arc against clk, because a timing model cannot carry a maximum delay, and
  the check times the block the same way. The bound of the hand-off SDC applies at the chip.
- The kit's density rules were not run by the block's sign-off, since they hold a whole die. The chip must
  run them with its TopMetal2 in place.
- The SPEF, and the Liberty views made from it, leave out the fill. Its cost was extracted by the fill
  timing check with the fill grounded, not floating (section Fill and density).
- The static drop rests on the assumed TopMetal2 straps, and dynamic drop was not analysed.
