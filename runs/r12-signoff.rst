R12 release commit rebuilt and signed off
=========================================

``make signoff`` ran at commit db279a1, release 1.1, in a clean clone with its own build folder at 8
threads, as a new user would run it. Beyond run R10 it ran the two final equivalence proofs among the own
checks. The whole run took 1 hour 51 minutes (6,675 s).

The base layout is R10's byte for byte: the final DEF matches, and so does every figure of the sign-off
(setup +0.141147 ns, hold +0.115899 ns, 81.123 mW). The ECO stage made the same edits (270 cells added, 2
moved, 5 resized, 12 removed), but its incremental detailed route is not repeatable from run to run: the ECO's
DEF differs from R10's in the wiring of a few nets, and the check counted 923 nets rerouted against R10's
901. The ECO's setup slack is +0.099083 ns against +0.099019 ns, its hold slack +0.091680 ns against
+0.091364 ns and its power 81.367 mW against 81.369 mW, all within the sign-off record.

::

    PASS  drc          3 of 3 items passed, 2902 s
    SIGNOFF PASS neman_pu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 350 s
    PASS  drc          3 of 3 items passed, 2758 s
    SIGNOFF PASS neman_pu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The rtl check left 99 of the base's 17,358 compare points and 105 of the ECO's 17,394 to random cycles.
Every own check passed on both layouts: the clock reports, channel overflow, floorplan and scan check, scan
shift (5,020 and 5,032 flip-flops in 8 chains), the four-state reset simulation, the stricter antenna deck
(0 markers on either), the final equivalence proofs of both revisions (equivalent with test_mode held low
and free), the hand-off views of each corner and mode with their check, and the closure paths.

The variation of the ECO's route accounts for the ECO hold slack of +0.09168 ns, which reads +0.092 ns,
where runs R08, R10 and R11 read +0.091 ns. The base is repeatable, and the ECO's placement and cell edits
are too, but the ECO's incremental route is not, although its thread count is pinned.
