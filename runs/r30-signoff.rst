R30 release 1.3 rebuilt clean with the overlapping seed windows in the bench
=============================================================================

``make signoff`` ran at commit 48268ff in a clean clone beside the lock, with its own build folder at 8
threads. That commit changes only the bench's cases since run R27 (commit 58cb162): dr17 gains 16 events
with overlapping seed windows (run record *R29 overlapping seed windows*), and the model, its tests and the
saturation revision's model patch follow. No RTL, constraint or flow file changed. The run ended with
``signoff: 0 failed`` after 55 minutes (``real 55m3s``). Every sign-off figure, the clock reports, the fill
check's slacks and both layout pictures equal run R27's, so the layouts are R27's.

::

    PASS  bench        15 of 15 items passed, 11 s
    PASS  coverage     3 of 3 items passed, 85 s
    PASS  gatesim      24 of 24 items passed, 219 s
    PASS  rtl          7 of 7 items passed, 396 s
            note: not a full proof: 96 of 17409 compare points rest on 20000 random cycles (...)
    PASS  mutants      2 of 2 items passed, 425 s
    PASS  lvs          10 of 10 items passed, 448 s
    PASS  drc          3 of 3 items passed, 1196 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 94 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu: 31 passed; not applicable: frozen, rebuilt, levels

::

    PASS  bench        15 of 15 items passed, 15 s
    PASS  coverage     3 of 3 items passed, 100 s
    PASS  frozen       7 of 7 items passed, 170 s
            note: clock_tree: frozen.except allows 12 changes
            note: placement: frozen.except allows 6 changes
    PASS  gatesim      24 of 24 items passed, 197 s
    PASS  mutants      2 of 2 items passed, 383 s
    PASS  rtl          7 of 7 items passed, 454 s
            note: not a full proof: 116 of 17445 compare points rest on 20000 random cycles (...)
    PASS  lvs          10 of 10 items passed, 472 s
    PASS  drc          3 of 3 items passed, 1219 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       1 of 1 items passed, 87 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu_eco: 32 passed; not applicable: rebuilt, levels

The gate-level runs (gatesim) play every bench entry, the new dr17 among them, on the synthesized and the
final netlist of each revision from three random starts and from all ones. Coverage is 574 of 574 lines and
131 of 131 branches in the base, 588 and 136 in the ECO. The sign-off's mutants: 28 of 30 caught and 17 of
20 in control logic, in each revision.

=====================================  ============  ============
figure                                 base          ECO
=====================================  ============  ============
setup, mode func, slow                 +0.189780 ns  +0.214872 ns
hold, fast                             +0.077416 ns  +0.077414 ns
setup, mode shift, slow                +0.878645 ns  +0.825824 ns
power on the workload, typical         67.406 mW     67.619 mW
placed cells                           44,960        45,194
static drop, worst rail                0.055%        0.056%
cells added, removed, resized, moved                 240, 6, 0, 0
insertion delay, skew (slow)           2.420, 0.432  2.428, 0.440 ns
insertion delay, skew (fast)           1.091, 0.220  1.094, 0.222 ns
latest arrival, undriven clk (slow)    2.363 ns      2.371 ns
setup with the fill, slow              +0.049855 ns  +0.066009 ns
hold with the fill, fast               +0.084215 ns  +0.080166 ns
rtl compare points left to random      96 / 17,409   116 / 17,445
=====================================  ============  ============

Every own check passed on both layouts: the final equivalence proofs (``functional proven`` and
``test_mode proven`` for each revision), the clock reports at the slow and fast corners, channel overflow (no
channel overflows), the floorplan and scan check, scan shift (``SCAN PASS: 5037 flip-flops in 8 chains`` and
5,049 in the ECO), the four-state reset simulation (``RESET PASS``), the stricter antenna deck (0 markers on
either), the density report, the hand-off views with their check (``passed with a tolerance of 5 ps``), the
closure paths and the fill timing check (``fill timing: PASS``). ``make picture`` on the same layouts wrote
both pictures byte for byte as committed.
