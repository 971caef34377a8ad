R13 power and area of the release 1.1 base
==========================================

This record reads the base revision of release 1.1 as signed off in run R12, whose layout is that of run R10
byte for byte. Nothing was built or run again. ``flow/power_report.py`` took the sign-off's power of every
instance at the typical corner on the bench workload (81.123 mW over 2,430 cycles with 112 events), the
activity of every pin on that workload, the final DEF and the synthesized netlist, together with the kit's
typical Liberty of the cells and of the SRAM. It was run in the build folder of R12 as::

    python3 flow/power_report.py \
      --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
      --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
      neman_pu/signoff neman_pu/final/neman_pu.def neman_pu/synth/neman_pu.v

It took 18 s. Its tables are given at the end of this record as the script printed them. With six paths in
place of three (the sign-off folder, layout and synthesized netlist of a second build) it prints the before,
after and difference of each kind, unit and register group instead.

Where the power goes
--------------------

The eight SRAMs draw 34.648 mW, 43% of the block, nearly all of it on their clock pins. Each SRAM is read
1,008 times and written 1,008 times in the 2,430 cycles. The flip-flops draw 28.146 mW, of which 18.942 mW is
register clock, the internal power of their clock pins at every edge that reaches them, and 9.204 mW the rest.
The clock tree draws 11.555 mW and its 17 gates 0.087 mW. Of the tree, 10.06 mW is in the 915 cells of the
five lowest levels (14 to 18), which drive the flip-flops and SRAM clock pins, and 1.024 mW in the 77 buffers
of the trunk and the tap padding. Clocking the registers therefore costs 30.6 mW, 38% of the block, against
9.2 mW for the data that they take. The combinational logic draws 4.302 mW, and the buffers and delay cells
that layout added draw 2.305 mW, of which 1.586 mW is in the buffers of setup repair. The hold multiplexers
draw only 0.080 mW.

By unit the event store leads with 38.261 mW (its SRAMs and read registers), followed by the clock tree, the
window unit (10.398 mW) and the density unit (10.086 mW). The seed list and the input stage draw about 3.1 mW
each, and the six seed accumulators together 0.917 mW.

Layout added 13,114 cells of 112,244 µm² to the 37,437 of synthesis and removed 2,758, most of them buffers
and inverters taken out at the floorplan and by repair, which leaves the 47,793 placed cells. The largest
causes are setup repair (4,258 buffers and inverters and 411 cells of rebuilt logic), tie cells (2,380), hold
repair (1,553), the scan enable tree (1,170), the antenna diodes at the SRAMs (1,088) and the clock trees
(945). Each of the 1,640 tied SRAM pins has a tie cell of its own, 205 a SRAM: A_BM and A_DLY high, the 139
BIST pins low and A_ADDR[5], the unused top address bit, low. The other 740 tie cells serve 4,814 pins, among
them the 4,784 reset pins of the flip-flops that have no reset, with up to eight pins a tie.

Registers clocked without a load
--------------------------------

The column loads (RTL) of the register groups gives the edges of an event at which each group takes a value
that is used, read from the RTL. Against the edges at which each group is clocked, 5.135 mW of the register
clock falls on edges without a load. The gates of the window unit, the seed list, the live histograms, the
broadcast stage, the accumulators and copy 3 pass 97% of all edges at the bench's rate, because the windows of
consecutive events overlap, as *Neman-PU plan*, section Clock gates, says. The largest groups clocked without
a load are these:

- The histogram copy (``u_density_unit.remain``, 576 flip-flops) is clocked at the 20 edges of the median gate
  but loads at edge 22 and at edges 26 to 31 alone, which wastes 1.510 mW. The median bins and products are
  final at edges 32 and 33, so the gate serves nothing from edge 34 to 41. The median bins, products, window
  bins and window flags under the same gate add 0.40 mW.
- The live histograms (0.406 mW), the seed list (0.329 mW) and the registers of the window unit (1.104 mW
  together) load at 16 to 18 of the 21 edges of an event. The read registers in the channels (0.242 mW) and
  the band sums (0.139 mW) load at 18.
- The accumulators' sums load at edge 27 and at the three edges that carry their seed's words, 4 of 21, which
  wastes 0.338 mW over the six. Their seed positions and valid bits (0.20 mW) load once under the same gate
  through hold multiplexers.
- Copy 1 in the input stage loads once an event on the ungated clock (0.237 mW for its 51 flip-flops), and so
  does copy 3 under the copy gate (0.108 mW). The staging register of the configuration loads only at a
  packet, on the ungated clock, and costs 0.218 mW of register clock.
- The message queue (``u_output_stage.queue_word``, 512 flip-flops) is clocked whenever the output gate is
  open, 27% of the edges, and takes at most two words of 32 bits at an edge. Nearly all of its 0.694 mW of
  register clock recirculates words through hold multiplexers.

The groups with an own gate for their one edge (the seed list's staging register, copy 2, the rho2 registers
and the subtraction terms) waste nothing, and the jet builder's seed copy and jet list are clocked at three
edges for their one load.

Doubts and what was not checked
-------------------------------

The SRAM figures of the sign-off take A_MEN, A_WEN and A_REN as independent when they weigh the conditions of
the clock pin's energy, but A_REN is the complement of A_WEN in the wrapper. The script reproduces the
sign-off's figure of each SRAM within 0.02% that way. Counted from the edges of each state instead (read 39.05
pJ, write 50.50 pJ, idle 0.25 pJ a cycle), the clock pins draw 41.721 mW against the sign-off's 33.566 mW, so
the sign-off reads the SRAMs 8.155 mW low.

The register clock follows the sign-off, which weighs each conditional group of a flip-flop's clock pin by its
condition's probability and adds the group without a condition at every toggle. That group accounts for 11.658
mW of the 18.942 mW. If it is meant only for the states that no condition covers, the register clock would be
11.657 mW, 7.3 mW lower. Together with the SRAMs the total would then be about 82.0 mW. Neither reading was
checked against another power tool. The register clock uses one clock slew, 0.04 ns, for every flip-flop, and
on the 418 flip-flops whose other pins never toggle it gives 1.539 mW where the sign-off gives 1.543 mW.

A hold multiplexer is found as logic within five levels of a flip-flop's D that takes its Q, where D equals Q
for some values of the other inputs and does not depend on Q for the rest. This finds every register with a
load enable in the RTL, and also the leg of the seed list's merge by which an entry stays in place (396
flip-flops). The slot break flag, which holds between its set and its clear, is the one that it misses.
Synthesized logic carries no unit in its name, so it is counted with the unit whose registers it feeds, and
251 cells (0.095 mW) that feed several units are shared logic. The causes of the added cells are taken from
their names, which come from the flow's scripts and from the router, and the rebuilt logic of setup repair is
inferred from its names alone. The load edges are read by hand from the RTL of release 1.1. For registers
without an enable they are the edges whose value is used, clears included (the candidates' valid bits at edge
21, the histogram valid at edge 20 and the window flags at edge 31).

The script stops with exit status 1 and a message on a missing input and on a line that it cannot parse, which
was tried on damaged copies of the activity file, the instance table, the DEF, the synthesized netlist and the
Liberty. Its before-and-after mode was tried with the ECO layout of R12 as the second build. It gives the
ECO's 0.246 mW over the base, and lists the ECO's new cells as unclassified causes.

Tables
------

These tables were generated by ``flow/power_report.py`` with the command above.

The sign-off's instances add to 81.123 mW (its report: 81.123 mW) on 2,430 cycles with 112 events.

Power by kind
~~~~~~~~~~~~~

The flip-flops are counted in register data and the SRAMs in SRAM access. Fill cells are not counted.

====================  ======  ==========  ======  =====
kind                   cells  area (µm²)      mW      %
====================  ======  ==========  ======  =====
register clock                            18.942   23.3
register data          5,022     346,521   9.204   11.3
clock tree, level 1        1          45   0.029    0.0
clock tree, level 2        1          45   0.030    0.0
clock tree, level 3        1          45   0.042    0.1
clock tree, level 4        3         100   0.066    0.1
clock tree, level 5        3         100   0.066    0.1
clock tree, level 6        3         100   0.079    0.1
clock tree, level 7        7         100   0.052    0.1
clock tree, level 8        7         100   0.052    0.1
clock tree, level 9        7         100   0.069    0.1
clock tree, level 10      10         200   0.149    0.2
clock tree, level 11      10         174   0.134    0.2
clock tree, level 12      20         298   0.204    0.3
clock tree, level 13      34         724   0.524    0.6
clock tree, level 14      81       2,379   1.949    2.4
clock tree, level 15     192       5,117   3.082    3.8
clock tree, level 16     520       7,588   3.836    4.7
clock tree, level 17      82       1,248   0.855    1.1
clock tree, level 18      40         737   0.338    0.4
clock gates               17         524   0.087    0.1
hold multiplexers      2,061      21,346   0.080    0.1
SRAM access                8     403,913  33.767   41.6
SRAM DIN                                   0.881    1.1
hold cells             1,562      15,778   0.244    0.3
other buffers          6,678      50,404   2.061    2.5
other logic           27,918     269,439   4.302    5.3
ties and diodes        3,505      23,397   0.000    0.0
total                 47,793   1,150,521  81.123  100.0
====================  ======  ==========  ======  =====

Power by unit (mW)
~~~~~~~~~~~~~~~~~~

Synthesized logic without a unit in its name is counted with the unit whose registers, SRAM pins or clock
gates it feeds, and as shared logic where it feeds several. Cells that layout added without a unit in their
name are repair cells.

================  ======  ==========  ==============  =============  ======  ======  ========  =======  =====  ======
unit               cells  area (µm²)  register clock  register data   clock    SRAM  hold mux  buffers  logic   total
================  ======  ==========  ==============  =============  ======  ======  ========  =======  =====  ======
u_event_store      2,568     456,158           2.409          0.854   0.006  34.648     0.000    0.000  0.344  38.261
clock tree         1,022      19,198           0.000          0.000  11.555   0.000     0.000    0.000  0.000  11.555
u_window_unit      6,051     128,768           5.569          3.685   0.006   0.000     0.000    0.000  1.138  10.398
u_density_unit    14,825     222,291           5.182          2.849   0.018   0.000     0.000    0.000  2.036  10.086
u_seed_sorter      4,412      86,802           1.815          0.780   0.011   0.000     0.074    0.000  0.399   3.080
u_input_stage        675      31,423           2.284          0.786   0.000   0.000     0.001    0.000  0.009   3.079
repair cells       7,417      58,240           0.000          0.000   0.000   0.000     0.000    2.305  0.043   2.348
u_output_stage     2,570      58,883           0.814          0.093   0.004   0.000     0.001    0.000  0.040   0.952
u_jet_builder      1,132      22,395           0.231          0.056   0.008   0.000     0.002    0.000  0.041   0.339
g_seed_1             354       4,891           0.104          0.017   0.005   0.000     0.000    0.000  0.029   0.155
g_seed_0             356       4,920           0.103          0.018   0.005   0.000     0.000    0.000  0.028   0.154
g_seed_4             382       5,031           0.105          0.020   0.005   0.000     0.000    0.000  0.023   0.154
g_seed_3             365       4,949           0.105          0.015   0.005   0.000     0.000    0.000  0.027   0.153
g_seed_2             354       4,869           0.104          0.015   0.006   0.000     0.000    0.000  0.027   0.153
g_seed_5             381       5,045           0.105          0.015   0.005   0.000     0.000    0.000  0.022   0.148
shared logic         251       1,706           0.000          0.000   0.000   0.000     0.000    0.000  0.095   0.095
u_reset_sync           3         147           0.012          0.000   0.000   0.000     0.000    0.000  0.000   0.012
scan enable tree   1,170      11,409           0.000          0.000   0.000   0.000     0.000    0.000  0.000   0.000
ties and diodes    3,505      23,397           0.000          0.000   0.000   0.000     0.000    0.000  0.000   0.000
total             47,793   1,150,521          18.942          9.204  11.643  34.648     0.080    2.305  4.302  81.123
================  ======  ==========  ==============  =============  ======  ======  ========  =======  =====  ======

Clock tree by level
~~~~~~~~~~~~~~~~~~~

Level 1 is driven from the clock port, and a clock gate counts as a level. Sinks are the flip-flops and SRAM
clock pins that the level drives. The power of the clock gates is not in this table.

=====  =====  ===========================================================================  =====  =====  =====
level  cells  cells by type                                                                gates  sinks     mW
=====  =====  ===========================================================================  =====  =====  =====
1          1  1 buf_16                                                                                0  0.029
2          1  1 buf_16                                                                                0  0.030
3          1  1 buf_16                                                                                0  0.042
4          3  2 buf_16, 1 buf_2                                                                       0  0.066
5          3  2 buf_16, 1 buf_2                                                                       0  0.066
6          3  2 buf_16, 1 buf_2                                                                       0  0.079
7          7  6 buf_2, 1 buf_16                                                                       0  0.052
8          7  6 buf_2, 1 buf_16                                                                       0  0.052
9          7  6 buf_2, 1 buf_16                                                                       0  0.069
10        10  7 buf_2, 3 buf_16                                                                       0  0.149
11        10  6 buf_2, 2 buf_16, 2 buf_4                                                       6      0  0.134
12        20  7 buf_2, 4 inv_4, 2 buf_1, 2 buf_16, 2 buf_8, 1 buf_4, 1 inv_1, 1 inv_8          9      0  0.204
13        34  7 buf_16, 7 buf_2, 5 inv_2, 4 buf_8, 4 inv_4, 3 inv_16, 2 buf_4, 2 inv_8         2      0  0.524
14        81  31 buf_16, 26 buf_8, 10 buf_2, 5 buf_4, 4 inv_16, 2 inv_2, 2 inv_8, 1 buf_1           189  1.949
15       192  76 inv_16, 69 inv_8, 34 buf_8, 9 buf_16, 3 buf_2, 1 buf_1                             667  3.082
16       520  315 inv_4, 179 inv_8, 19 inv_16, 5 buf_16, 1 buf_8, 1 inv_1                         3,471  3.836
17        82  51 inv_4, 23 inv_8, 8 inv_16                                                          471  0.855
18        40  35 inv_8, 3 inv_4, 2 inv_16                                                           232  0.338
=====  =====  ===========================================================================  =====  =====  =====

SRAM access
~~~~~~~~~~~

Edges over the workload from the duty of A_MEN and A_WEN, times the Liberty energy of a clock cycle in each
state: read 39.05 pJ, write 50.50 pJ, idle 0.25 pJ. The sign-off clock column is the same pin as the sign-off
weighs it.

==========================  =====  ======  ====  ==========  ===================  ========  ===============  =============  ================
SRAM                        reads  writes  idle  edges (mW)  sign-off clock (mW)  DIN (mW)  other pins (mW)  sign-off (mW)  edges - sign-off
==========================  =====  ======  ====  ==========  ===================  ========  ===============  =============  ================
u_event_store.u_a0.u_macro   1008    1008   414       5.215                4.196     0.120            0.024          4.341            +1.019
u_event_store.u_a1.u_macro   1008    1008   414       5.215                4.196     0.107            0.024          4.327            +1.019
u_event_store.u_a2.u_macro   1008    1008   414       5.215                4.196     0.107            0.024          4.328            +1.019
u_event_store.u_a3.u_macro   1008    1008   414       5.215                4.196     0.107            0.024          4.327            +1.019
u_event_store.u_b0.u_macro   1008    1008   414       5.215                4.196     0.120            0.024          4.341            +1.019
u_event_store.u_b1.u_macro   1008    1008   414       5.215                4.196     0.107            0.024          4.328            +1.019
u_event_store.u_b2.u_macro   1008    1008   414       5.215                4.196     0.107            0.024          4.328            +1.019
u_event_store.u_b3.u_macro   1008    1008   414       5.215                4.196     0.107            0.024          4.328            +1.019
total                                                41.721               33.566     0.881            0.193         34.648            +8.155
==========================  =====  ======  ====  ==========  ===================  ========  ===============  =============  ================

Register groups
~~~~~~~~~~~~~~~

Clock mW is the register clock of the group, edges/cycle the clock pin's edges per cycle of clk, data duty the
Q toggles per clock edge, held the flip-flops with a hold multiplexer, enable the duty of the gate's enable.
Loads (RTL) are the edges of an event at which the group takes a value that is used, and unused mW the share
of the register clock spent on the other edges.

======================================  =====  =====  =======  ========  ===========  =========  ====  =================  ======  =============  ===========  =========  ============================
group                                   flops     mW  µW/flop  clock mW  edges/cycle  data duty  held  gate               enable  clocked/event  loads/event  unused mW  loads (RTL)
======================================  =====  =====  =======  ========  ===========  =========  ====  =================  ======  =============  ===========  =========  ============================
u_density_unit.live_count                 496  3.847     7.76     2.122        0.969      0.188     0  u_live_gate         0.969           21.0           17      0.406  edge 2, edges 5 to 20
u_density_unit.remain                     576  3.183     5.53     2.322        0.922      0.073     0  u_median_gate       0.922           20.0            7      1.510  edge 22, edges 26 to 31
u_seed_sorter.list_entry                  396  2.247     5.67     1.722        0.969      0.067   396  u_list_gate         0.969           21.0           17      0.329  edge 4, edges 6 to 21
u_input_stage.word_data                   256  2.075     8.11     1.434        1.000      0.074     0  none                1.000           21.7         21.7      0.000  every edge
u_event_store.read_data                   256  1.813     7.08     1.423        1.000      0.070     0  none                1.000           21.7           18      0.242  edges 26 to 43
u_event_store.band_sum                    192  1.434     7.47     0.973        0.968      0.132     0  u_broadcast_gate    0.968           21.0           18      0.139  edges 27 to 44
u_window_unit.column_sum                  176  1.362     7.74     0.907        0.969      0.135     0  u_window_gate       0.969           21.0           18      0.131  edges 1 to 18
u_window_unit.cand_bins                   180  1.359     7.55     0.953        0.969      0.126     0  u_window_gate       0.969           21.0           16      0.228  edges 5 to 20
u_window_unit.column_last                 176  1.347     7.65     0.907        0.969      0.135     0  u_window_gate       0.969           21.0           18      0.131  edges 2 to 19
u_window_unit.sum_next                    104  0.904     8.69     0.520        0.969      0.155     0  u_window_gate       0.969           21.0           17      0.100  edges 3 to 19
u_window_unit.sum_odd                     104  0.895     8.61     0.518        0.969      0.160     0  u_window_gate       0.969           21.0           17      0.099  edges 3 to 19
u_window_unit.sum_even                    104  0.850     8.17     0.520        0.969      0.155     0  u_window_gate       0.969           21.0           16      0.124  edges 4 to 19
u_output_stage.queue_word                 512  0.709     1.39     0.694        0.274      0.004   512  u_stage_gate        0.274            5.9                          at a message word
u_window_unit.bin_next                     40  0.464    11.60     0.172        0.969      0.242     0  u_window_gate       0.969           21.0           17      0.033  edges 3 to 19
u_window_unit.bin_odd                      40  0.423    10.57     0.171        0.969      0.246     0  u_window_gate       0.969           21.0           17      0.033  edges 3 to 19
u_density_unit.product                     84  0.383     4.56     0.353        0.922      0.019     0  u_median_gate       0.922           20.0           10      0.177  edges 24 to 33
u_window_unit.cand_sum                     52  0.378     7.26     0.287        0.969      0.076     0  u_window_gate       0.969           21.0           16      0.069  edges 5 to 20
u_input_stage.sched_q                      50  0.371     7.42     0.282        1.000      0.092     0  none                1.000           21.7         21.7      0.000  every edge
u_window_unit.bin_even                     40  0.360     9.01     0.172        0.969      0.242     0  u_window_gate       0.969           21.0           16      0.041  edges 4 to 19
u_window_unit.bin_prev                     40  0.360     8.99     0.171        0.969      0.246     0  u_window_gate       0.969           21.0           16      0.041  edges 4 to 19
u_density_unit.window_bins                 45  0.338     7.51     0.213        0.922      0.120     0  u_median_gate       0.922           20.0            6      0.149  edges 25 to 30
u_seed_sorter.stage_bins                  270  0.239     0.89     0.052        0.046      0.400     0  u_stage_gate        0.046            1.0            1      0.000  edge 24
u_window_unit.cand_col                     20  0.195     9.76     0.081        0.969      0.320     0  u_window_gate       0.969           21.0           16      0.019  edges 5 to 20
u_output_stage.out_data                    64  0.164     2.57     0.101        0.274      0.181     0  u_stage_gate        0.274            5.9          5.9      0.000  every edge of its gate
u_density_unit.window_keep                 18  0.152     8.44     0.084        0.922      0.166     0  u_median_gate       0.922           20.0            7      0.054  edges 25 to 31
u_input_stage.stage_threshold              16  0.086     5.36     0.084        1.000      0.002    16  none                1.000           21.7                          at a configuration packet
u_input_stage.cfg_threshold                16  0.085     5.33     0.084        1.000      0.002    16  none                1.000           21.7            1      0.080  edge 18
g_seed_4.u_seed_accumulator.jet_sum        14  0.085     6.05     0.070        0.968      0.036     0  u_accumulate_gate   0.968           21.0            4      0.057  edge 27, 3 of edges 28 to 45
u_window_unit.cand_row                     12  0.084     7.04     0.067        0.969      0.056     0  u_window_gate       0.969           21.0           16      0.016  edges 5 to 20
u_window_unit.prev_level                    8  0.084    10.49     0.031        0.969      0.433     0  u_window_gate       0.969           21.0           16      0.007  edges 4 to 19
u_jet_builder.threshold                    16  0.083     5.18     0.081        0.968      0.002    16  u_copy_gate         0.968           21.0            1      0.078  edge 28
g_seed_0.u_seed_accumulator.jet_sum        14  0.082     5.83     0.068        0.968      0.044     0  u_accumulate_gate   0.968           21.0            4      0.055  edge 27, 3 of edges 28 to 45
g_seed_1.u_seed_accumulator.jet_sum        14  0.081     5.78     0.069        0.968      0.041     0  u_accumulate_gate   0.968           21.0            4      0.056  edge 27, 3 of edges 28 to 45
g_seed_3.u_seed_accumulator.jet_sum        14  0.081     5.77     0.070        0.968      0.037     0  u_accumulate_gate   0.968           21.0            4      0.057  edge 27, 3 of edges 28 to 45
g_seed_5.u_seed_accumulator.jet_sum        14  0.080     5.72     0.070        0.968      0.035     0  u_accumulate_gate   0.968           21.0            4      0.057  edge 27, 3 of edges 28 to 45
g_seed_2.u_seed_accumulator.jet_sum        14  0.079     5.68     0.069        0.968      0.039     0  u_accumulate_gate   0.968           21.0            4      0.056  edge 27, 3 of edges 28 to 45
u_jet_builder.jet_et                       84  0.079     0.94     0.060        0.138      0.066    84  u_jet_gate          0.138            3.0            1      0.040  edge 46
u_window_unit.prev_falling                  7  0.066     9.39     0.028        0.969      0.350     0  u_window_gate       0.969           21.0           16      0.007  edges 4 to 19
u_window_unit.prev_rising                   7  0.063     8.94     0.028        0.969      0.330     0  u_window_gate       0.969           21.0           16      0.007  edges 4 to 19
u_input_stage.slot_edge                     5  0.054    10.80     0.020        1.000      0.369     0  none                1.000           21.7           21      0.001  edges 1 to 21
u_density_unit.level                       10  0.051     5.06     0.042        0.922      0.021     0  u_median_gate       0.922           20.0           10      0.021  edges 23 to 32
u_density_unit.seed_sub                    96  0.045     0.47     0.023        0.046      0.198     0  u_result_gate       0.046            1.0            1      0.000  edge 41
u_input_stage.stage_area_full               8  0.042     5.26     0.042        1.000      0.002     8  none                1.000           21.7                          at a configuration packet
u_input_stage.cfg_area_full                 8  0.042     5.24     0.041        1.000      0.002     8  none                1.000           21.7            1      0.039  edge 18
u_input_stage.cfg_area_edge2                8  0.041     5.13     0.040        1.000      0.002     8  none                1.000           21.7            1      0.038  edge 18
u_input_stage.stage_area_edge2              8  0.041     5.13     0.040        1.000      0.002     8  none                1.000           21.7                          at a configuration packet
u_window_unit.cand_valid                    4  0.040     9.96     0.019        0.969      0.269     0  u_window_gate       0.969           21.0           17      0.004  edges 5 to 21
u_input_stage.cfg_area_edge1                8  0.039     4.83     0.038        1.000      0.002     8  none                1.000           21.7            1      0.036  edge 18
u_input_stage.stage_area_edge1              8  0.039     4.82     0.038        1.000      0.002     8  none                1.000           21.7                          at a configuration packet
u_seed_sorter.stage_col                    30  0.038     1.27     0.005        0.046      0.502     0  u_stage_gate        0.046            1.0            1      0.000  edge 24
u_seed_sorter.list_valid                    6  0.038     6.26     0.025        0.969      0.090     0  u_list_gate         0.969           21.0           17      0.005  edge 4, edges 6 to 21
u_input_stage.cfg_event_number              8  0.035     4.33     0.033        1.000      0.011     8  none                1.000           21.7            1      0.031  edge 18
u_input_stage.event_count                   8  0.034     4.30     0.032        1.000      0.011     0  none                1.000           21.7            1      0.031  edge 1
u_jet_builder.jet_col                      30  0.034     1.13     0.016        0.138      0.167    30  u_jet_gate          0.138            3.0            1      0.011  edge 46
u_jet_builder.event_number                  8  0.034     4.20     0.032        0.968      0.011     8  u_copy_gate         0.968           21.0            1      0.030  edge 28
u_seed_sorter.stage_row                    18  0.022     1.22     0.003        0.046      0.500     0  u_stage_gate        0.046            1.0            1      0.000  edge 24
g_seed_5.u_seed_accumulator.seed_col        5  0.022     4.30     0.019        0.968      0.024     5  u_accumulate_gate   0.968           21.0            1      0.018  edge 27
u_jet_builder.list_index                   24  0.021     0.90     0.019        0.138      0.020    24  u_jet_gate          0.138            3.0            1      0.013  edge 47
g_seed_1.u_seed_accumulator.seed_col        5  0.021     4.28     0.018        0.968      0.025     5  u_accumulate_gate   0.968           21.0            1      0.018  edge 27
g_seed_4.u_seed_accumulator.seed_col        5  0.021     4.28     0.019        0.968      0.023     5  u_accumulate_gate   0.968           21.0            1      0.018  edge 27
g_seed_2.u_seed_accumulator.seed_col        5  0.021     4.25     0.019        0.968      0.023     5  u_accumulate_gate   0.968           21.0            1      0.018  edge 27
g_seed_3.u_seed_accumulator.seed_col        5  0.021     4.23     0.018        0.968      0.025     5  u_accumulate_gate   0.968           21.0            1      0.018  edge 27
g_seed_0.u_seed_accumulator.seed_col        5  0.021     4.19     0.018        0.968      0.024     5  u_accumulate_gate   0.968           21.0            1      0.017  edge 27
u_jet_builder.jet_row                      18  0.019     1.04     0.009        0.138      0.167    18  u_jet_gate          0.138            3.0            1      0.006  edge 46
u_input_stage.cfg_bin_shift                 3  0.014     4.61     0.014        1.000      0.002     3  none                1.000           21.7            1      0.013  edge 18
u_input_stage.stage_bin_shift               3  0.014     4.61     0.014        1.000      0.002     3  none                1.000           21.7                          at a configuration packet
u_window_unit.bin_shift                     3  0.014     4.51     0.013        0.969      0.002     3  u_window_gate       0.969           21.0            1      0.013  edge 1
g_seed_4.u_seed_accumulator.seed_row        3  0.013     4.49     0.011        0.968      0.025     3  u_accumulate_gate   0.968           21.0            1      0.011  edge 27
g_seed_5.u_seed_accumulator.seed_row        3  0.013     4.42     0.011        0.968      0.025     3  u_accumulate_gate   0.968           21.0            1      0.011  edge 27
g_seed_3.u_seed_accumulator.seed_row        3  0.013     4.40     0.011        0.968      0.021     3  u_accumulate_gate   0.968           21.0            1      0.011  edge 27
g_seed_2.u_seed_accumulator.seed_row        3  0.013     4.40     0.011        0.968      0.024     3  u_accumulate_gate   0.968           21.0            1      0.010  edge 27
g_seed_1.u_seed_accumulator.seed_row        3  0.013     4.22     0.011        0.968      0.024     3  u_accumulate_gate   0.968           21.0            1      0.010  edge 27
g_seed_0.u_seed_accumulator.seed_row        3  0.013     4.19     0.011        0.968      0.024     3  u_accumulate_gate   0.968           21.0            1      0.011  edge 27
u_output_stage.count                        5  0.009     1.88     0.008        0.274      0.054     0  u_stage_gate        0.274            5.9                          at a message word or a pop
u_density_unit.median_enable                1  0.009     9.18     0.005        1.000      0.092     0  none                1.000           21.7         21.7      0.000  every edge
u_input_stage.sof_pin                       1  0.009     8.65     0.006        1.000      0.092     0  none                1.000           21.7         21.7      0.000  every edge
u_jet_builder.jet_enable                    1  0.007     7.37     0.005        1.000      0.092     0  none                1.000           21.7         21.7      0.000  every edge
u_input_stage.cfg_pin                       1  0.007     6.89     0.006        1.000      0.073     0  none                1.000           21.7         21.7      0.000  every edge
u_output_stage.tail                         4  0.007     1.70     0.004        0.274      0.100     0  u_stage_gate        0.274            5.9                          at a message word
u_window_unit.hist_valid                    1  0.007     6.78     0.004        0.969      0.095     0  u_window_gate       0.969           21.0           17      0.001  edges 4 to 20
u_output_stage.head                         4  0.007     1.63     0.004        0.274      0.100     0  u_stage_gate        0.274            5.9                          at a pop
u_input_stage.in_ready                      1  0.006     6.48     0.006        1.000      0.000     0  none                1.000           21.7         21.7      0.000  every edge
u_input_stage.valid_pin                     1  0.006     6.40     0.005        1.000      0.092     0  none                1.000           21.7         21.7      0.000  every edge
u_input_stage.ready_seen                    1  0.006     6.29     0.006        1.000      0.000     0  none                1.000           21.7         21.7      0.000  every edge
u_input_stage.prev_word                     1  0.006     6.11     0.005        1.000      0.092     0  none                1.000           21.7         21.7      0.000  every edge
u_input_stage.slot_broken                   1  0.006     6.07     0.006        1.000      0.000     0  none                1.000           21.7                          edge 1, at a break
u_reset_sync.meta                           1  0.006     6.06     0.006        1.000      0.001     0  none                1.000           21.7         21.7      0.000  every edge
u_seed_sorter.list_enable                   1  0.006     6.06     0.006        1.000      0.001     0  none                1.000           21.7         21.7      0.000  every edge
u_reset_sync.settled                        1  0.006     6.05     0.006        1.000      0.000     0  none                1.000           21.7         21.7      0.000  every edge
u_event_store.accumulate_enable             1  0.006     5.85     0.006        1.000      0.001     0  none                1.000           21.7         21.7      0.000  every edge
u_input_stage.window_enable                 1  0.006     5.82     0.006        1.000      0.001     0  none                1.000           21.7         21.7      0.000  every edge
u_density_unit.live_enable                  1  0.006     5.81     0.006        1.000      0.001     0  none                1.000           21.7         21.7      0.000  every edge
u_output_stage.out_last                     1  0.006     5.76     0.001        0.274      0.605     0  u_stage_gate        0.274            5.9          5.9      0.000  every edge of its gate
g_seed_0.u_seed_accumulator.seed_valid      1  0.006     5.76     0.006        0.968      0.000     1  u_accumulate_gate   0.968           21.0            1      0.005  edge 27
u_input_stage.slot_bank                     1  0.006     5.71     0.004        1.000      0.046     0  none                1.000           21.7            1      0.004  edge 1
u_event_store.mux_bank                      1  0.006     5.68     0.004        1.000      0.046     1  none                1.000           21.7            1      0.004  edge 25
g_seed_1.u_seed_accumulator.seed_valid      1  0.006     5.64     0.005        0.968      0.003     1  u_accumulate_gate   0.968           21.0            1      0.005  edge 27
g_seed_2.u_seed_accumulator.seed_valid      1  0.006     5.51     0.005        0.968      0.005     1  u_accumulate_gate   0.968           21.0            1      0.005  edge 27
g_seed_3.u_seed_accumulator.seed_valid      1  0.006     5.51     0.005        0.968      0.006     1  u_accumulate_gate   0.968           21.0            1      0.005  edge 27
g_seed_4.u_seed_accumulator.seed_valid      1  0.005     5.40     0.005        0.968      0.007     1  u_accumulate_gate   0.968           21.0            1      0.005  edge 27
g_seed_5.u_seed_accumulator.seed_valid      1  0.005     5.35     0.005        0.968      0.008     1  u_accumulate_gate   0.968           21.0            1      0.005  edge 27
u_seed_sorter.stage_valid                   6  0.005     0.88     0.001        0.046      0.101     0  u_stage_gate        0.046            1.0            1      0.000  edge 24
u_jet_builder.list_valid                    6  0.005     0.88     0.004        0.138      0.088     6  u_jet_gate          0.138            3.0            1      0.003  edge 47
u_output_stage.out_valid                    1  0.005     5.11     0.001        0.274      0.605     0  u_stage_gate        0.274            5.9          5.9      0.000  every edge of its gate
u_jet_builder.jet_valid                     6  0.005     0.85     0.005        0.138      0.034     6  u_jet_gate          0.138            3.0            1      0.003  edge 46
u_density_unit.rho2_region1                13  0.005     0.39     0.003        0.046      0.120     0  u_result_gate       0.046            1.0            1      0.000  edge 41
u_density_unit.rho2_region0                13  0.005     0.37     0.003        0.046      0.128     0  u_result_gate       0.046            1.0            1      0.000  edge 41
u_event_store.read_bank                     1  0.005     4.65     0.004        1.000      0.046     1  none                1.000           21.7            1      0.004  edge 22
u_density_unit.area_full                    8  0.002     0.29     0.002        0.046      0.038     0  u_config_gate       0.046            1.0            1      0.000  edge 21
u_density_unit.area_edge2                   8  0.002     0.28     0.002        0.046      0.037     0  u_config_gate       0.046            1.0            1      0.000  edge 21
u_density_unit.area_edge1                   8  0.002     0.27     0.002        0.046      0.047     0  u_config_gate       0.046            1.0            1      0.000  edge 21
u_density_unit.bin_shift                    3  0.001     0.33     0.001        0.046      0.039     0  u_config_gate       0.046            1.0            1      0.000  edge 21
======================================  =====  =====  =======  ========  ===========  =========  ====  =================  ======  =============  ===========  =========  ============================

Register clock on edges without a load, in the groups whose loads are counted: 5.135 mW.

Cells added by layout
~~~~~~~~~~~~~~~~~~~~~

Instances of the layout that the synthesized netlist (37,437 cells) does not have. 81,423 fill cells are not
counted.

=================================  ======  ==========  ======  ===============================================
cause                               cells  area (µm²)      mW  main cell types
=================================  ======  ==========  ======  ===============================================
setup repair: buffers               4,258      29,863   1.586  1898 buf_1, 1749 inv_1, 223 inv_2
tie cells                           2,380      17,273   0.000  1249 tiehi, 1131 tielo
hold repair                         1,553      15,646   0.232  988 buf_1, 202 dlygate4sd3_1, 176 dlygate4sd2_1
scan enable tree                    1,170      11,409   0.000  1024 buf_2, 146 buf_4
antenna diodes at the SRAMs         1,088       5,922   0.000  1088 antennanp
clock tree: trees                     945      17,701  10.532  377 inv_4, 311 inv_8, 112 inv_16
design repair: fanout                 846       6,214   0.403  808 buf_1, 37 buf_2, 1 buf_4
setup repair: logic rebuilt           411       3,830   0.047  78 nand2_1, 66 a22oi_1, 58 inv_1
port buffers                          328       2,406   0.046  323 buf_1, 3 dlygate4sd1_1, 2 buf_2
clock tree: trunk and tap padding      77       1,497   1.024  55 buf_2, 22 buf_16
antenna diodes from the router         37         201   0.000  37 antennanp
design repair: slew                    21         281   0.034  8 buf_4, 6 buf_1, 4 buf_8
total                              13,114     112,244  13.904
=================================  ======  ==========  ======  ===============================================

Synthesized cells changed by layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  =====
change                                  cells
======================================  =====
flip-flops swapped for scan flip-flops  5,022
cells resized                             415
removed: buffer                         1,683
removed: inverter                         760
removed: logic                            305
removed: tie                               10
======================================  =====

Pins driven by tie cells
~~~~~~~~~~~~~~~~~~~~~~~~

============  =========  ===========  =====
tie cell      load       pin           pins
============  =========  ===========  =====
sg13g2_tiehi  flip-flop  RESET_B      4,784
sg13g2_tiehi  SRAM       A_BM           512
sg13g2_tielo  SRAM       A_BIST_BM      512
sg13g2_tielo  SRAM       A_BIST_DIN     512
sg13g2_tielo  SRAM       A_BIST_ADDR     48
sg13g2_tielo  flip-flop  D               20
sg13g2_tiehi  SRAM       A_DLY            8
sg13g2_tielo  SRAM       A_ADDR           8
sg13g2_tielo  SRAM       A_BIST_CLK       8
sg13g2_tielo  SRAM       A_BIST_EN        8
sg13g2_tielo  SRAM       A_BIST_MEN       8
sg13g2_tielo  SRAM       A_BIST_REN       8
sg13g2_tielo  SRAM       A_BIST_WEN       8
sg13g2_tiehi  flip-flop  D                6
sg13g2_tielo  flip-flop  SCD              2
sg13g2_tielo  flip-flop  SCE              2
============  =========  ===========  =====

Pins served by each tie cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  =========  ===========
pins   tie cells  pins served
=====  =========  ===========
1          1,745        1,745
2             32           64
3             13           39
4             17           68
5              6           30
6             11           66
7              6           42
8            550        4,400
total      2,380        6,454
=====  =========  ===========

Checks: the kinds add to the sign-off's total. 418 flip-flops whose data, scan and reset pins never toggle
draw 1.543 mW in the sign-off and 1.539 mW as register clock. Of the register clock, 11.658 mW is the clock
pin's internal power without a condition, which the sign-off adds to that of the conditions at every clock
toggle. 1,253 flip-flops have a hold multiplexer, of 2,061 cells.
