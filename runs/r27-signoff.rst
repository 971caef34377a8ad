R27 release 1.3 rebuilt clean with the clock report on the sign-off's extraction
================================================================================

``make signoff`` ran at commit 58cb162 in a clean clone beside the lock, with its own build folder at 8
threads, on a new machine. That commit changes only the clock report since run R24 (commit fd8ce04): it
now times the tree on the sign-off's extraction of each corner (run record *R26 clock report on the
sign-off's extraction*). The run ended with ``signoff: 0 failed`` after 67 minutes (``real 67m26s``), 22
of them in the base's DRC and 27 in the ECO's. Every sign-off figure, the fill check's slacks, the views'
figures and both layout pictures equal run R24's, so the layouts are R24's.

::

    PASS  rtl          7 of 7 items passed, 405 s
            note: not a full proof: 96 of 17409 compare points rest on 20000 random cycles (...)
    PASS  lvs          10 of 10 items passed, 434 s
    PASS  drc          3 of 3 items passed, 1324 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 114 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu: 31 passed; not applicable: frozen, rebuilt, levels

::

    PASS  frozen       7 of 7 items passed, 190 s
            note: clock_tree: frozen.except allows 12 changes
            note: placement: frozen.except allows 6 changes
    PASS  rtl          7 of 7 items passed, 567 s
            note: not a full proof: 116 of 17445 compare points rest on 20000 random cycles (...)
    PASS  lvs          10 of 10 items passed, 573 s
    PASS  drc          3 of 3 items passed, 1624 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       1 of 1 items passed, 132 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu_eco: 32 passed; not applicable: rebuilt, levels

=====================================  ============  ============
figure                                 base          ECO
=====================================  ============  ============
setup, mode func, slow                 +0.189780 ns  +0.214872 ns
hold, fast                             +0.077416 ns  +0.077414 ns
power on the workload, typical         67.406 mW     67.619 mW
placed cells                           44,960        45,194
static drop, worst rail                0.055%        0.056%
cells added, removed, resized, moved                 240, 6, 0, 0
rtl compare points left to random      96 / 17,409   116 / 17,445
=====================================  ============  ============

The clock reports, on the sign-off's extraction, with sg13g2_buf_4 driving clk (``clock report slow: passed``
and ``fast: passed`` on each), and the latest arrival from an undriven clk pin, against the late clock
latency of the Liberty views that the same run wrote and checked:

========  ======  ===============  ========  ========  =================
revision  corner  insertion delay  skew      undriven  Liberty, late
========  ======  ===============  ========  ========  =================
base      slow    2.420 ns         0.432 ns  2.363 ns  2.3633 ns
base      fast    1.091 ns         0.220 ns  1.070 ns  1.0704 ns
ECO       slow    2.428 ns         0.440 ns  2.371 ns  2.3711 ns
ECO       fast    1.094 ns         0.222 ns  1.074 ns  1.0740 ns
========  ======  ===============  ========  ========  =================

The largest clock fanout is 8 loads and the largest accumulator leaf 6 sinks (8 in the ECO), as before.

The fill timing check passed on both (``fill timing: PASS``) with R24's slacks to the picosecond: with fill,
setup +0.049855 ns (base) and +0.066009 ns (ECO) at slow, hold +0.084215 ns and +0.080166 ns at fast, mode
shift's setup +0.501932 ns and +0.469551 ns at slow. The hand-off SDC's reference registers and mean
arrivals (2.2004 ns base, 2.2017 ns ECO at slow) equal R24's.

Every own check passed on both layouts: the final equivalence proofs (``functional proven`` and
``test_mode proven`` for each revision), the clock reports at the slow and fast corners, channel overflow (no
channel overflows), the floorplan and scan check, scan shift (``SCAN PASS: 5037 flip-flops in 8 chains`` and
5,049 in the ECO), the four-state reset simulation (``RESET PASS``), the stricter antenna deck (0 markers on
either), the density report, the hand-off views with their check (``passed with a tolerance of 5 ps``), the
closure paths and the fill timing check. ``make picture`` on the same layouts wrote both pictures byte for
byte as committed.

The rtl check left 96 and 116 compare points to random cycles, against 575 and 575 in R24, on the same
netlists; the count varies from run to run (README, Not checked).
