R02 first placement at SEEDS = 8
================================

The first full-size netlist (40,709 cells, RTL of commit b1564bb) was taken through floorplan, scan
swap, global placement, scan stitching and detailed placement, and timed at the slow corner
(1.08 V, 125 C) with ideal clocks, 5% derates early and late, 0.21 ns setup uncertainty and wires
estimated from placement.

A first pass without a setup repair after detailed placement ended at -0.384 ns on an earlier RTL
version. Its worst paths ran from the SRAM outputs into the channel read registers and through the
seed accumulators, which legalization had spread. A setup repair and a second legalization were added
after detailed placement (flow/place_repair.tcl), and the slack became positive.

=========================  ========================  ========================
figure                     without the repair         with the repair
=========================  ========================  ========================
worst setup slack          -0.384 ns                  +0.360 ns
total negative slack       not kept                   0
utilization                                           0.519 (floorplan), 0.524
=========================  ========================  ========================

The worst paths after the repair::

    u_event_store.u_b1.u_macro/A_DOUT[53]   u_event_store.read_data[117]            0.472
    u_event_store.u_a0.u_macro/A_DOUT[6]    u_event_store.read_data[6]              0.481
    u_input_stage.sched_q[38]               g_seed[6].u_seed_accumulator.jet_sum[13] 0.493
    u_window_unit.cand_row[4]               u_seed_sorter.list_entry[7][34]         0.575

The floorplan gave a core of 1171.68 x 1886.22 um (die 1187.04 x 1901.34 um) from 743,735 um2 of
cells, with every flip-flop counted at the scan flip-flop's size, and 403,913 um2 of SRAM. The SRAM
channels came out at 60.38 um, because every halo edge is kept 2.46 um clear of a Metal1 rail so that
the rail keeps its vias.

A global route run by hand on this placement, before any clock tree, gave 34 overflowed edges (at most
1 horizontal and 4 vertical), none in the SRAM channels: 31 in the east strip, 2 in the west strip and 1
in the south logic. Setup slack at that point was +0.115 ns. A Metal2 reserve of 0.65 gave 1,014
overflowed edges, mostly in the two strips, so the reserves were set to 0.4, 0.3, 0.15 and 0.15 on Metal2
to Metal5. That run is not part of the make flow and its database was not kept.

Not checked in this run: hold (no clock tree yet), shift-mode timing, and the power grid's drop.
