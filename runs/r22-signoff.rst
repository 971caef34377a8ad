R22 release 1.3 rebuilt clean and signed off on both revisions
==============================================================

``make signoff`` ran at commit 44a57b9 in a clean clone beside the lock, with its own build folder at 8
threads. It made both final DEFs byte for byte equal to those of run R21's build, from which the sign-off
record had been renewed, and ended with ``signoff: 0 failed`` after 2 hours 31 minutes (``real
150m33s``). A CI dry run in a fresh clone ran beside it for its first 19 minutes, which slowed the DRC.

::

    PASS  rtl          7 of 7 items passed, 1022 s
            note: not a full proof: 575 of 17409 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 3397 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 230 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu: 31 passed; not applicable: frozen, rebuilt, levels

::

    PASS  frozen       7 of 7 items passed, 570 s
            note: clock_tree: frozen.except allows 12 changes
            note: placement: frozen.except allows 6 changes
    PASS  rtl          7 of 7 items passed, 1249 s
            note: not a full proof: 575 of 17445 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 3672 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       1 of 1 items passed, 229 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu_eco: 32 passed; not applicable: rebuilt, levels

The ECO's goals now bound added (at most 294), removed (6), resized (0) and moved (0) cells, and its frozen
check took the six removed gates and the twelve new flip-flops from ``eco/changes.txt`` through the list
that the ECO script wrote. The ECO script found the six listed gates by the nets they drive and changed no
other base cell.

=====================================  ============  ============
figure                                 base          ECO
=====================================  ============  ============
setup, mode func, slow                 +0.189780 ns  +0.214872 ns
hold, fast                             +0.077416 ns  +0.077414 ns
setup, mode shift, slow                +0.878645 ns  +0.825824 ns
setup with the fill (fill-timing)      +0.049855 ns  +0.066009 ns
hold with the fill, fast               +0.084215 ns  +0.080166 ns
setup with the fill, mode shift        +0.501932 ns  +0.469551 ns
power on the workload, typical         67.406 mW     67.619 mW
placed cells                           44,960        45,194
static drop, worst rail                0.055%        0.056%
insertion delay, skew (slow)           2.292, 0.356  2.295, 0.358
cells added, removed, resized, moved                 240, 6, 0, 0
rtl compare points left to random      575 / 17,409  575 / 17,445
=====================================  ============  ============

Every own check passed on both layouts: the final equivalence proofs (``equivalence: functional proven``
and ``test_mode proven`` for each revision), the clock reports at the slow and fast corners (base 2.292 and
1.003 ns of insertion delay, 0.356 and 0.164 ns of skew), channel overflow (0 in each of the four channels),
the floorplan and scan check, scan shift (``SCAN PASS: 5037 flip-flops in 8 chains`` and 5,049 in the ECO),
the four-state reset simulation (``RESET PASS``), the stricter antenna deck (0 markers on either), the
density report, the hand-off views of each corner and both modes with their check (``passed with a
tolerance of 5 ps``, now with mode shift at the typical corner), the closure paths, and the fill timing
check (``fill timing: PASS`` on each).

Global routing left 4 overflowing edges in the west strip and 1 in the logic region, none in a channel
(release 1.2: 0 and 3), and detailed routing cleared them, as the routing check shows. The fill timing
check gave the figures above from the fill of each filled GDS, with the read bus and its buffers gaining
1.31 pF of the base's 44.3 pF.
