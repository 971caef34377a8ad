R04 first full pass to GDS and sign-off
=======================================

The frozen RTL (SEEDS = 6, commit 5d012db) was taken from synthesis to GDS with ``make final`` at 8
threads and judged by the sign-off command with every check, at commit 08fa32f. The own checks ran on the
same layout: ``make clock-report channel-overflow check-floorplan`` and the scan shift and reset
simulations on the final netlist.

Two earlier attempts on the same layout decided the naming of the netlist. The sign-off's timer did not
find instance and net names that hold an escaped bracket before their end, first with the synthesis tag
(``word_data[70]$_DFF_P_``) and then with ``_reg`` in its place. It reported::

    FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 12485 of 47990 loaded nets have no or partial parasitics
    ERROR power        the parasitics do not fit the layout (net u_input_stage.word_data\[148\]_reg not found)

Synthesis now makes such names plain (``g_seed_2.u_seed_accumulator.jet_sum_4_reg``), and every net is
annotated.

==================================  ==========================================  ======================
figure                              value                                       limit
==================================  ==========================================  ======================
synthesized cells                   37,437, 5,022 registers
final instances                     46,956 (clock tree, hold and scan buffers)
die                                 1158.72 x 1855.98 um, aspect 1.602          1 x 1.6
utilization                         0.519 at the floorplan, 0.527 placed        52% at the start
setup slack, func, slow corner      +0.265 ns                                   0
hold slack, func, fast corner       +0.097 ns                                   0
setup slack, shift, slow corner     +1.742 ns                                   0
insertion delay, slow / fast        2.119 / 0.920 ns                            2.7 ns
skew, slow / fast                   0.121 / 0.051 ns                            0.6 ns
clock fanout, accumulator leaves    8, 6                                        8, 6
global-route overflow, channels     0 in each of the four                       0
router violations                   0                                           0
power, workload                     81.2 mW (34.6 mW in the SRAMs)
static drop                         0.05% (0.6 mV)                              3%
scan chains                         8 of 627 or 628, shift simulation passes    balanced within one
==================================  ==========================================  ======================

The drop is small because the chip is taken to feed each net at every crossing of its TopMetal2 straps,
every 100 um, with the block's TopMetal1 straps every 50 um, which gives 437 feed points for VDD and 414 for
VSS. Global routing left one overflowed gcell in the logic region, outside the channels.

The last run, with ``--record``, ended::

    PASS  lvs          10 of 10 items passed, 888 s
    PASS  drc          3 of 3 items passed, 980 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=37429 die_area_um2=2.1506e+06 core_area_um2=2.1048e+06 cell_area_um2=7.5099e+05
             wire_length_um=2.6321e+06 power_mw=81.151 setup_slack_ns=0.26455 hold_slack_ns=0.097138
    SIGNOFF PASS neman_pu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not checked here: the stricter antenna deck of the closing notes, the kit's extra DRC rules (left out above
10,000 cells), and hold in mode shift beyond what the sign-off command times.

Four mutants survive, within the bars (28 of 30 and 18 of 20 caught). A reload of accumulator 4's seed
column at every edge of its clock window writes the staged value that is already there, since the staging
register changes only at the next event's edge 24. Two terms of the window unit's clock enable only open
the gate at more edges, whose results no valid bit passes on. The input register of in_cfg without its
reset is masked until it has been loaded again, because a packet also needs the reset ready flag. No
bench run could show them at the ports, and the proof of each did not finish within its minute.
