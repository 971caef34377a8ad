R03 placement at SEEDS = 6
==========================

The delivered netlist (SEEDS = 6, 37,359 cells from synthesis) was taken through the whole flow to
detailed placement with ``make place timing early check-floorplan equivalence``, at 8 threads, on commit
636544f with the seed count set to 6. That change was committed as 5d012db together with two RTL
corrections that moved nothing seen here.

==================================  =======================================
figure                              value
==================================  =======================================
core                                1141.92 x 1837.08 um
die                                 1157.28 x 1852.20 um, aspect 1.600
utilization                         0.520 at the floorplan, 0.525 placed
worst setup slack, slow corner      +0.557 ns
total negative slack                0
scan chains                         8, of 627 or 628 flip-flops
early sign-off                      lock, sdc, constrained, exceptions pass
floorplan and scan check            passed
equivalence with the RTL            equivalent, in both jobs
==================================  =======================================

Timing is taken with ideal clocks, 5% derates, 0.21 ns setup uncertainty and wires estimated from
placement. The worst paths are the SRAM read paths into the channel read registers, then the first
stage of the band sums and the density unit's live counters::

    u_event_store.u_b0.u_macro/A_DOUT[16]   u_event_store.read_data[16]             0.557
    u_event_store.u_a0.u_macro/A_DOUT[17]   u_event_store.read_data[17]             0.572
    u_event_store.read_data[34]             u_event_store.band_sum[34]              0.576
    u_window_unit.hist_valid                u_density_unit.live_count[1][9][7]      0.650

Compared with R02 the smaller netlist gave a core 30 um narrower and 49 um shorter, and the slack rose
from +0.360 to +0.557 ns, mostly because the accumulators and seed list lie closer together.

Not checked in this run: hold, shift-mode timing, clock tree, routing and the power grid's drop. The
early sign-off notes that rst_n is timed by its maximum delay alone, which is its intended bound.
