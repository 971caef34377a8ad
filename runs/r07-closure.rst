Closure record of the final layouts
===================================

This record covers the base layout of run R07 and the ECO layout of run R08, which is R07's ECO stage run
again on the same base after a fix of its scan stitching. ``make closure-paths`` (``flow/closure_paths.tcl``)
timed each layout on the sign-off's own parasitics, setup at the slow corner with maximum RC and hold at the
fast corner with minimum RC, in each mode with its own constraints. The five worst paths of every group are in
``runs/r07-closure-base.txt`` and ``runs/r08-closure-eco.txt``, which the script wrote. The table gives the
worst slack of each group in ns.

=====================  ========  ========  =========  =========  ========  ========  =========  =========
group                  base      base      base       base       ECO       ECO       ECO        ECO
                       func      func      shift      shift      func      func      shift      shift
                       setup     hold      setup      hold       setup     hold      setup      hold
=====================  ========  ========  =========  =========  ========  ========  =========  =========
SRAM read data         +0.445    +1.807    +13.317    +1.807     +0.445    +1.805    +13.317    +1.805
element inputs         +1.882    +0.135    +12.354    +0.135     +1.827    +0.128    +12.299    +0.128
scan inputs            +3.540    +0.195    +12.550    +0.195     +3.485    +0.189    +12.496    +0.189
jet outputs            +2.891    +0.122    +12.613    +0.122     +2.845    +0.110    +12.567    +0.110
in_ready, scan_out     +1.647    +0.127    +12.119    +0.127     +1.592    +0.139    +12.064    +0.139
register to register   +0.142    +0.116    +13.014    +0.116     +0.099    +0.092    +12.971    +0.092
clock-gate enables     +3.341    +0.338    +16.213    +0.338     +3.333    +0.340    +16.205    +0.340
rst_n bound            +2.926    none      +2.271     none       +2.926    none      +2.262     none
=====================  ========  ========  =========  =========  ========  ========  =========  =========

What limits each group:

- SRAM read data. The SRAM's clock to A_DOUT (5.2 ns of the 7.128 ns period at the slow corner) leaves
  about 1 ns for the bank multiplexer, which is why the read register sits under its pins (*Neman-PU plan*,
  section SRAM read). Hold has 1.8 ns, the SRAM's own delay.
- Element inputs, scan inputs, jet outputs, in_ready and scan_out. Setup has the budgets of the
  specification to spare, since each port register sits at its pin. Hold is set by the budgets' minimum of
  0 ns against the early clock and ends near the repair's margin (0.12 ns to 0.20 ns).
- Register to register, setup. The read bus: a read register in the channel, the element-ET adders beside
  it and the band sums 0.7 mm away in the east strip, in one cycle (``u_event_store.read_data_33_reg`` to
  ``band_sum_34_reg``). Every path within 0.1 ns of it is on the read bus. The accumulators' adders follow
  with about 0.25 ns more.
- Register to register, hold. Short paths in the seed sorter and the window unit, held at the repair's
  hold margin of 0.15 ns on estimates and 0.116 ns extracted. The reset's recovery and removal from the
  synchronizer have 2.8 ns and 0.55 ns.
- Clock-gate enables. Each enable comes from a register of the schedule one edge ahead, so setup has over
  3 ns. Hold is the register's own clock to output against the gate's early clock.
- rst_n. Its bound of half a period from the pin (3.564 ns in mode func) has 2.9 ns left; mode shift times
  it against its own bound and has 2.3 ns. No hold relation applies to an asynchronous assertion.

In the ECO layout the read bus loses 0.043 ns to the flags' four-input gates that now load every read
register, and the worst hold path (+0.092 ns) is the scan input of a new held-flag flip-flop, which joined its
chain beside its neighbour. The flags' paths into the capture flip-flops have +0.196 ns of setup, the
threshold pass into the jet list +0.175 ns and the full-scale select into the beat registers +1.051 ns.

Mode shift has the 20 ns period of scan_clk, so its setup slacks are large; its hold slacks equal those of
mode func, because both modes share the layout and the fast corner.

Violations by class
-------------------

From the first full pass (run R04) to the final layouts. A dash marks a figure that the run did not measure.

=======================================  =======  =========  ==========  ==========  ==========
class                                    R04      R06 base   R06 ECO,    R07 base    R08 ECO
                                                             first
=======================================  =======  =========  ==========  ==========  ==========
setup (endpoints, both modes)            0        0          0           0           0
hold (endpoints, both modes)             0        0          0           0           0
slew (pins)                              0        0          0           0           0
capacitance (pins)                       0        0          0           0           0
fanout (pins)                            0        0          13          0           0
antennas, router's check                 0        0          0           0           0
antennas, stricter deck                  0 [1]_   \-         \-          0           0
DRC, main rules                          0        0          0           0           0
DRC, extra rules                         0 [1]_   \-         \-          0           0
density                                  \-       \-         \-          1 (TM2.c)   1 (TM2.c)
LVS                                      0        0          0           0           0
static IR drop, worst rail               0.05%    0.053%     0.05%       0.053%      0.054%
SRAM channel overflow, global route      0        0          0           0           0
base cells moved by the ECO, unlisted    \-       \-         11          \-          0
chained flip-flops missing (own check)   0        0          \-          0           0
=======================================  =======  =========  ==========  ==========  ==========

.. [1] Run on the R04 GDS during this work, outside ``make signoff``: the extra rules in 41 minutes, the
   stricter antenna deck in 21 minutes.

The first ECO of run R06 broke the fanout limit on 13 pins of its copied logic and moved 11 base cells, and
was fixed before R07. The ECO of R07 left 9 of its 12 flip-flops off the scan chains: several were stitched ahead
of the same neighbour, and each took the place of the one before. The scan shift simulation found it
(5,023 of 5,032 flip-flops in the chains), and the floorplan check stopped on the routed DEF, which it could
not yet read. The stitching and the check were fixed, and R08 is that ECO run again.
