R18 release 1.2 rebuilt clean and signed off on both revisions
===============================================================

``make signoff`` ran at commit fb09f33 in a clean clone beside the lock, with its own build folder at 8
threads. The commit differs from run R17's in the ECO script, whose frozen exceptions now list only the base
cells that it removes or moves, and in documents. Both final DEFs equal those of runs R16 and R17 byte for
byte, the ECO's included, and every figure of the sign-off repeats. The whole run took 1 hour 53 minutes
(``real 113m16s``) and ended with ``signoff: 0 failed``.

::

    PASS  rtl          7 of 7 items passed, 1031 s
            note: not a full proof: 575 of 17409 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 2619 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 195 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu: 31 passed; not applicable: frozen, rebuilt, levels

::

    PASS  frozen       7 of 7 items passed, 453 s
            note: clock_tree: frozen.except allows 12 changes
            note: placement: frozen.except allows 6 changes
    PASS  rtl          7 of 7 items passed, 1139 s
            note: not a full proof: 566 of 17445 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 2771 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 184 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu_eco: 32 passed; not applicable: rebuilt, levels

The frozen check took the six removed gates of the base and the twelve new flip-flops from the list that the
ECO script wrote into the build, and found no other change to the clock tree, placement, grid, pins or
macros.

=================================  ============  ============
figure                             base          ECO
=================================  ============  ============
setup, mode func, slow             +0.157655 ns  +0.002541 ns
hold, fast                         +0.089708 ns  +0.087875 ns
setup, mode shift, slow            +0.909775 ns  +0.893507 ns
power on the workload, typical     67.469 mW     67.701 mW
placed cells                       44,746        45,024
static drop, worst rail            0.051%        0.051%
insertion delay, skew (slow)       2.383, 0.446  2.386, 0.448
cells added and moved (frozen)                   284, 0
rtl compare points left to random  575 / 17,409  566 / 17,445
=================================  ============  ============

Every own check passed on both layouts: the final equivalence proofs (``equivalence: functional proven``
and ``test_mode proven`` for each revision), the clock reports at the slow and fast corners (base 2.383 and
1.034 ns of insertion delay, 0.446 and 0.195 ns of skew, at most 8 loads a clock net and 6 sinks an
accumulator leaf), channel overflow (0 in each of the four channels), the floorplan and scan check, scan
shift (``SCAN PASS: 5037 flip-flops in 8 chains`` and 5,049 in the ECO), the four-state reset simulation
(``RESET PASS``), the stricter antenna deck (0 markers on either), the density report, the hand-off views of
each corner and mode with their check (``passed with a tolerance of 5 ps``), and the closure paths.

The rtl check left 575 of the base's compare points to random cycles here, against 105 in R17 on the same
netlist, and the same 566 of the ECO's. The count follows the check's solver on each run.
